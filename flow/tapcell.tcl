# Rows and taps

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout_x1 [expr {[$die xMax] - $keepout}]
set keepout_y1 [expr {[$die yMax] - $keepout}]

# Shorten the rows that reach into the keep-out
# A row whose top rail (0.24 um half width and 0.14 um spacing) would enter
# the keep-out is shortened too, since the power grid trims that rail at the
# keep-out's met1 obstruction and would leave the row's east end unpowered.
set rail_margin [expr {round(0.38 * $dbu)}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_margin <= $keepout_y1 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x1 - $x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  }
  incr shortened
}
puts "tapcell: $shortened rows shortened at the keep-out"

# Cut the rows around the macros and tap them
# Taps every 14 um keep each cell within the 15 um well-tie distance.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
