# SRAM placement: two edge rows and the centre band's ends
#
# The SRAMs' obstructions cover met1 to met4, so no signal crosses a macro.
# The logic therefore forms one connected region (the centre band and the
# gaps), and each gap carries only the nets of the macros beside it and of
# the pins beyond it:
# - south row, R0, over a thin outer channel at the south core edge: three
#   descriptor macros; port 0 (write data, mask, address) lies in the outer
#   channel and the gap west of each macro, port 1 read data leaves north;
# - north row, MX, under a thin outer channel at the north core edge: FS1,
#   the fourth descriptor macro and FS0, with an east-end gap before the
#   keep-out for the east macro's port 1 drivers and the clock root;
# - QS0 and QS1 in R0 at the west and east ends of the centre band, each
#   beside a side channel at the core edge, so that the logic between them
#   is one block as high as the band. As an island in the band's middle they
#   split the logic into two strips, and every net that ran east and west
#   had to pass one of them.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set keepout_x1 [expr {[$die xMax] / double($dbu) - $::env(KEEPOUT_SIZE)}]
set outer $::env(MACRO_OUTER_CHANNEL)
set side $::env(MACRO_SIDE_CHANNEL)
set end_south $::env(MACRO_END_SOUTH_STRIP)
set east_gap_min $::env(MACRO_EAST_GAP)
set gap_min $::env(MACRO_GAP)

proc sram_by_name {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Put a top edge 0.8 um above a multiple of 6.9 um
# SRAM rows at this offset routed on the sky130 track grid, while offsets of
# 2.5 and 3.6 um overflowed at the pins. Rounding down keeps a south edge
# clear of what lies below; rounding up keeps a north edge clear of what
# lies above.
proc snap_top {top {direction nearest}} {
  set steps [expr {($top - 0.8) / 6.9}]
  switch $direction {
    down {set steps [expr {floor($steps)}]}
    up {set steps [expr {ceil($steps)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {$steps * 6.9 + 0.8}]
}

proc snap_site {x} {
  return [expr {round($x / 0.46) * 0.46}]
}

proc place_sram {inst x top orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y [expr {$top - [macro_height $inst]}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-40s %-3s x %9.3f to %9.3f  y %9.3f to %9.3f" [$inst getName] \
    $orientation $x [expr {$x + [macro_width $inst]}] $y $top]
}

proc row_width {row} {
  set width 0.0
  foreach inst $row {
    set width [expr {$width + [macro_width $inst]}]
  }
  return $width
}

# Find the eight SRAMs
set fs0 [sram_by_name *u_drain_rate*u_fs0*u_macro]
set fs1 [sram_by_name *u_pi_update*u_fs1*u_macro]
set qs0 [sram_by_name *u_queue_state*u_qs0*u_macro]
set qs1 [sram_by_name *u_queue_state*u_qs1*u_macro]
set desc0lo [sram_by_name *u_descriptor_store*u_desc0lo*u_macro]
set desc0hi [sram_by_name *u_descriptor_store*u_desc0hi*u_macro]
set desc1lo [sram_by_name *u_descriptor_store*u_desc1lo*u_macro]
set desc1hi [sram_by_name *u_descriptor_store*u_desc1hi*u_macro]

# South row: R0 over the south outer channel, gaps shared on the site grid
# The row's four gaps (west end, two between macros, east end) share what
# the three macros leave of the core width.
set south [list $desc0lo $desc0hi $desc1lo]
set south_gap [expr {floor(($core_x2 - $core_x1 - [row_width $south]) / 4.0 / 0.46) * 0.46}]
if {$south_gap < $gap_min} {
  utl::error FLW 911 "south row gaps of $south_gap um are below MACRO_GAP ($gap_min um)"
}
set south_top [snap_top [expr {$core_y1 + $outer + [macro_height $desc0lo]}] up]
set x [snap_site [expr {$core_x1 + $south_gap}]]
foreach inst $south {
  place_sram $inst $x $south_top R0
  set x [snap_site [expr {$x + [macro_width $inst] + $south_gap}]]
}
puts [format "macro_place: south row gaps %.2f um, outer channel %.2f um" $south_gap \
  [expr {$south_top - [macro_height $desc0lo] - $core_y1}]]

# North row: MX under the north outer channel, west of the keep-out
# FS1 (AQM side) in the west, FS0 (dequeue side) in the east. The four gaps
# share the width west of the keep-out; the east-end gap must keep at least
# MACRO_EAST_GAP for the clock root and FS0's port 1 address drivers.
set north [list $fs1 $desc1hi $fs0]
set north_gap [expr {floor(($keepout_x1 - $core_x1 - [row_width $north]) / 4.0 / 0.46) * 0.46}]
if {$north_gap < $east_gap_min || $north_gap < $gap_min} {
  utl::error FLW 912 "north row gaps of $north_gap um are below MACRO_EAST_GAP or MACRO_GAP"
}
set north_top [snap_top [expr {$core_y2 - $outer}] down]
set x [snap_site [expr {$core_x1 + $north_gap}]]
set north_bottom $north_top
foreach inst $north {
  place_sram $inst $x $north_top MX
  set north_bottom [expr {min($north_bottom, $north_top - [macro_height $inst])}]
  set x [snap_site [expr {$x + [macro_width $inst] + $north_gap}]]
}
set east_gap [expr {$keepout_x1 - ($x - $north_gap)}]
puts [format "macro_place: north row gaps %.2f um, east-end gap %.2f um, outer channel %.2f um" \
  $north_gap $east_gap [expr {$core_y2 - $north_top}]]

# Centre band ends: QS0 west, QS1 east, both R0
# Port 1 read data leaves north and port 0 write data enters from the
# south, so each macro has logic above and below it, and the strip between
# its south edge and the south row is MACRO_END_SOUTH_STRIP high. The north
# strips take the rest, because FS1 and FS0 read into them and the enqueue
# and response pins enter there.
set qs_top [snap_top [expr {$south_top + $end_south + [macro_height $qs0]}] up]
set qs0_x [snap_site [expr {$core_x1 + $side}]]
set qs1_x [snap_site [expr {$core_x2 - $side - [macro_width $qs1]}]]
place_sram $qs0 $qs0_x $qs_top R0
place_sram $qs1 $qs1_x $qs_top R0
puts [format "macro_place: centre band %.2f to %.2f um, end strips %.2f (south) and %.2f (north) um high,\
  centre block %.2f um wide" $south_top $north_bottom [expr {$qs_top - [macro_height $qs0] - $south_top}] \
  [expr {$north_bottom - $qs_top}] [expr {$qs1_x - $qs0_x - [macro_width $qs0]}]]

# Keep logic out of the outer channels and the row gaps
# Global placement filled the outer channels with about 6,800 cells in the
# first run of this floorplan, whose nets then crossed the rows and
# overflowed the gaps. Soft blockages keep global placement out while the
# SRAM drivers (placed and fixed after it) and repair buffers may still use
# them. The pocket below the keep-out stays open.
proc soft_blockage {name x1 y1 x2 y2} {
  if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} {
    return
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  puts [format "macro_place: soft blockage %-24s x %8.2f to %8.2f  y %8.2f to %8.2f" $name $x1 $x2 $y1 $y2]
}

proc box_um {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# South outer channel and south row gaps
lassign [box_um [lindex $south 0]] x1 south_y1 - south_y2
soft_blockage "south channel" $core_x1 $core_y1 $core_x2 $south_y1
set west $core_x1
foreach inst $south {
  lassign [box_um $inst] x1 - x2 -
  soft_blockage "south gap" $west $south_y1 $x1 $south_y2
  set west $x2
}
soft_blockage "south gap" $west $south_y1 $core_x2 $south_y2

# North outer channel and north row gaps, west of FS0's east edge
lassign [box_um [lindex $north end]] - - fs0_x2 -
soft_blockage "north channel" $core_x1 $north_top $fs0_x2 $core_y2
set west $core_x1
foreach inst $north {
  lassign [box_um $inst] x1 y1 x2 y2
  soft_blockage "north gap" $west $north_bottom $x1 $north_top
  set west $x2
}

# Column between FS0 and the keep-out, above the pocket
# In the second run global placement packed 883 nets of logic there; the
# column keeps its rows for FS0's port 1 drivers and the clock root.
lassign [box_um $fs0] - - fs0_x2 -
soft_blockage "east-end gap" $fs0_x2 [expr {[$die yMax] / double($dbu) - $::env(KEEPOUT_SIZE)}] \
  $keepout_x1 $core_y2

# Mouths of the north strips, and QS0's north-east corner
# The logic of a strip leaves it through its mouth, and cells placed there
# take the tracks with their own nets and pins. Global routing overflowed
# at QS0's north strip where it meets the centre block and at QS1's under
# the east end of FS0 (3,947 tracks in run e4). With 60 um kept free it
# overflowed by 2,060, then at QS0's corner, and with 100 um and the corner
# free by 1,208 (runs e7, e10).
set mouth $::env(MACRO_MOUTH_WIDTH)
lassign [box_um $qs0] - - x2 y2
soft_blockage "qs0 north strip mouth" [expr {$x2 - $mouth}] $y2 $x2 $north_bottom
soft_blockage "qs0 north-east corner" $x2 [expr {$y2 - 100}] [expr {$x2 + 60}] $y2
lassign [box_um $qs1] - - - y2
lassign [box_um $fs0] - y1 fs0_x2 -
soft_blockage "qs1 north strip under fs0" [expr {$fs0_x2 - $mouth}] $y2 $fs0_x2 $y1

# Mouths of the south strips, and the corners beside them
# After the clock trees and hold repair the overflow sat mostly in the
# south strips beside QS0's east end and QS1's west end, on met1 and met2
# (5,598 tracks in run r1). Keeping these mouths free as well gave 4,882
# tracks, and -0.222 ns against -0.444 ns after repair at global route
# (run x1).
lassign [box_um $qs0] - y1 x2 -
soft_blockage "qs0 south strip mouth" [expr {$x2 - $mouth}] $south_top $x2 $y1
soft_blockage "qs0 south-east corner" $x2 $y1 [expr {$x2 + 60}] [expr {$y1 + 100}]
lassign [box_um $qs1] x1 y1 - -
soft_blockage "qs1 south strip mouth" $x1 $south_top [expr {$x1 + $mouth}] $y1
soft_blockage "qs1 south-west corner" [expr {$x1 - 60}] $y1 $x1 [expr {$y1 + 100}]

# Side channels beside QS0 and QS1
# They hold only the drivers of the pins that face the core edge.
lassign [box_um $qs0] x1 y1 - y2
soft_blockage "west side channel" $core_x1 $y1 $x1 $y2
lassign [box_um $qs1] - y1 x2 y2
soft_blockage "east side channel" $x2 $y1 $core_x2 $y2
