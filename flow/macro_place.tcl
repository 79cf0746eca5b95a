# SRAM placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set gap $::env(MACRO_GAP)
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set keepout_x1 [expr {[$die xMax] / double($dbu) - $::env(KEEPOUT_SIZE)}]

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
# The closing notes found SRAM rows at this offset routed on the sky130
# track grid, while offsets of 2.5 and 3.6 um overflowed at the pins.
proc snap_top {top} {
  return [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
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
  puts [format "macro_place: %-40s %-3s %9.3f %9.3f" [$inst getName] $orientation $x $y]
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

# Share the height among four channels
set row_height [macro_height $qs0]
set channel [expr {($core_y2 - $core_y1 - 3 * $row_height) / 4.0}]
set south_top [snap_top [expr {$core_y1 + $channel + $row_height}]]
set middle_top [snap_top [expr {$south_top + $channel + $row_height}]]
set north_top [snap_top [expr {$core_y2 - $channel}]]
puts [format "macro_place: channels of %.1f um, row tops %.2f %.2f %.2f" \
  $channel $south_top $middle_top $north_top]

# Orientation of the rows
# Port 1 read data (dout1) leaves on the north edge in R0 and on the south
# edge in MX, and port 0 write data, mask and dout0 on the other one. The
# south row reads into the channel above it, where the descriptor bank 0
# and FS0 read pipelines sit. The middle row reads into the channel above it
# as well, where the QS read pipeline and the dequeue bypass sit. The north
# row is mirrored, so the bank 1 head reads come out into that same channel
# beside the QS reads that address them, and its writes face the top
# channel next to the AHB and register logic.
set south_orient R0
set middle_orient R0
set north_orient MX

# Share the width among the gaps
# One gap width separates macros from each other, from the row ends and
# from the keep-out. The south and middle rows are the widest, and their
# four gaps share the width that their macros leave; MACRO_GAP is the least.
set widest 0.0
foreach row [list [list $fs0 $desc0lo $desc0hi] [list $fs1 $qs0 $qs1]] {
  set width 0.0
  foreach inst $row {
    set width [expr {$width + [macro_width $inst]}]
  }
  set widest [expr {max($widest, $width)}]
}
set gap [expr {max($gap, floor(($core_x2 - $core_x1 - $widest) / 4.0 / 0.46) * 0.46)}]
puts [format "macro_place: gaps of %.2f um" $gap]

# Place the south and middle rows from the west end
foreach {row top orient} [list [list $fs0 $desc0lo $desc0hi] $south_top $south_orient \
                               [list $fs1 $qs0 $qs1] $middle_top $middle_orient] {
  set x [snap_site [expr {$core_x1 + $gap}]]
  foreach inst $row {
    place_sram $inst $x $top $orient
    set x [snap_site [expr {$x + [macro_width $inst] + $gap}]]
  }
}

# Pack the north row against the keep-out, one gap away
set x [snap_site [expr {$keepout_x1 - $gap - [macro_width $desc1hi]}]]
place_sram $desc1hi $x $north_top $north_orient
set x [snap_site [expr {$x - $gap - [macro_width $desc1lo]}]]
place_sram $desc1lo $x $north_top $north_orient
if {$x - $core_x1 < 14.0} {
  utl::error FLW 911 "north row leaves [expr {$x - $core_x1}] um west of DESC1LO"
}
