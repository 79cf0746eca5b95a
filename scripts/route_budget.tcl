# Routing budget of the floorplan passages

proc stop {text} {
  puts "ERROR: route_budget: $text"
  exit 2
}

# Read the layer shares
# A global-route layer adjustment removes that part of a layer's capacity,
# so a layer offers its tracks times one less the adjustment.
if {![info exists ::env(ROUTE_BUDGET_SETTINGS)] || ![file readable $::env(ROUTE_BUDGET_SETTINGS)]} {
  stop "no layer settings (ROUTE_BUDGET_SETTINGS)"
}
set settings_file $::env(ROUTE_BUDGET_SETTINGS)
set shares [dict create]
set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*#} $line] || ![string match *set_global_routing_layer_adjustment* $line]} {
    continue
  }
  if {![regexp {^\s*set_global_routing_layer_adjustment\s+(\w+)\s+([0-9]*\.?[0-9]+)\s*$} $line -> layer adjustment]
      || $adjustment > 1.0} {
    stop "$settings_file: cannot read '[string trim $line]'"
  }
  dict set shares $layer [expr {1.0 - $adjustment}]
}
close $handle
if {[dict size $shares] == 0} {
  stop "$settings_file sets no layer adjustment"
}
puts "route_budget: layer adjustments from $settings_file"

# Read the layout
if {[info exists ::env(ROUTE_BUDGET_DB)]} {
  if {![file readable $::env(ROUTE_BUDGET_DB)]} {
    stop "no database at $::env(ROUTE_BUDGET_DB)"
  }
  puts "route_budget: reading $::env(ROUTE_BUDGET_DB)"
  read_db $::env(ROUTE_BUDGET_DB)
} elseif {[info exists ::env(ROUTE_BUDGET_DEF)]} {
  if {![file readable $::env(ROUTE_BUDGET_DEF)]} {
    stop "no layout at $::env(ROUTE_BUDGET_DEF)"
  }
  puts "route_budget: reading $::env(ROUTE_BUDGET_DEF)"
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$macro.lef
  }
  read_def $::env(ROUTE_BUDGET_DEF)
} else {
  stop "no layout given (ROUTE_BUDGET_DB or ROUTE_BUDGET_DEF)"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} {
  stop "the layout has no block"
}
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Sort the signal layers by direction
set layers {vertical {} horizontal {}}
dict for {name share} $shares {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    stop "$settings_file adjusts $name, which is no routing layer"
  }
  set direction [string tolower [$layer getDirection]]
  if {$direction ni {vertical horizontal}} {
    stop "$name has no preferred direction"
  }
  dict lappend layers $direction $name
  puts [format "route_budget: %s %s, pitch %.2f um, share %.2f" $name $direction \
    [um [$layer getPitch]] $share]
}
foreach direction {vertical horizontal} {
  if {[llength [dict get $layers $direction]] == 0} {
    stop "$settings_file adjusts no $direction layer"
  }
}

# Find the macros
proc label {inst} {
  set parts [split [string map {\\ {}} [$inst getName]] "./"]
  set parts [lsearch -all -inline -not -exact $parts u_macro]
  return [regsub {^u_} [lindex $parts end] {}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    stop "macro [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend macros [list [label $inst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] != 8} {
  stop "[llength $macros] macros in the layout, 8 expected"
}

# Split them into the south row, the north row and the band's ends
# A row is every macro that overlaps the lowest (or highest) macro in y.
set lowest [lindex [lsort -integer -index 2 $macros] 0]
set highest [lindex [lsort -integer -index 4 $macros] end]
set south_macros {}
set north_macros {}
set end_macros {}
foreach macro $macros {
  lassign $macro name x1 y1 x2 y2
  if {$y1 < [lindex $lowest 4]} {
    lappend south_macros $macro
  } elseif {$y2 > [lindex $highest 2]} {
    lappend north_macros $macro
  } else {
    lappend end_macros $macro
  }
}
set south_macros [lsort -integer -index 1 $south_macros]
set north_macros [lsort -integer -index 1 $north_macros]
set end_macros [lsort -integer -index 1 $end_macros]
foreach {group members count} [list "south row" $south_macros 3 "north row" $north_macros 3 "band ends" $end_macros 2] {
  if {[llength $members] != $count} {
    stop "[llength $members] macros in the $group, $count expected"
  }
  puts "route_budget: $group [join [lmap macro $members {lindex $macro 0}] {, }]"
}

# Find the keep-out
# It is the obstruction on the signal layers at the die's north-east corner.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [dict exists $shares [$layer getName]]
      && [$box xMax] >= $die_x2 && [$box yMax] >= $die_y2} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  stop "no routing obstruction at the north-east corner (keep-out)"
}
lassign $keepout keepout_x1 keepout_y1
puts [format "route_budget: keep-out from %.2f %.2f um to the north-east corner" \
  [um $keepout_x1] [um $keepout_y1]]

# Define the passages
# Each passage has a box, the direction of the tracks that cross it and the
# axis along which a net occupies it. End gaps and outer channels reach the
# die edge, because wires may use the margin outside the rows. A passage
# is one stretch, except for the strips below.
set passages {}
proc passage {name direction x1 y1 x2 y2} {
  global passages region direction_of stretches
  if {$x2 <= $x1 || $y2 <= $y1} {
    return 0
  }
  lappend passages $name
  set region($name) [list $x1 $y1 $x2 $y2]
  set direction_of($name) $direction
  set stretches($name) [list $region($name)]
  return 1
}

proc overlap {a1 a2 b1 b2} {
  return [list [expr {max($a1, $b1)}] [expr {min($a2, $b2)}]]
}

# Build a macro row: its gaps, the columns that place a point against it,
# and the sides that face the centre and the die edge
proc make_row {side members} {
  global die_x1 die_x2 keepout_x1 keepout_y1
  set gaps {}
  set columns {}
  set row_y1 [tcl::mathfunc::min {*}[lmap macro $members {lindex $macro 2}]]
  set row_y2 [tcl::mathfunc::max {*}[lmap macro $members {lindex $macro 4}]]
  set previous {}
  foreach macro $members {
    lassign $macro name x1 y1 x2 y2
    lappend columns [list $x1 $y1 $x2 $y2]
    if {$previous eq ""} {
      set gap [list "$side gap west end" $die_x1 $y1 $x1 $y2]
    } else {
      lassign $previous other_name other_x1 other_y1 other_x2 other_y2
      lassign [overlap $y1 $y2 $other_y1 $other_y2] gap_y1 gap_y2
      set gap [list "$side gap $other_name-$name" $other_x2 $gap_y1 $x1 $gap_y2]
    }
    if {[passage {*}[linsert $gap 1 vertical]]} {
      lappend gaps [lindex $gap 0]
      lappend columns [lrange $gap 1 end]
    }
    set previous $macro
  }
  lassign $previous name x1 y1 x2 y2
  set gap_x2 $die_x2
  if {$keepout_y1 < $y2 && $keepout_x1 > $x2} {
    set gap_x2 $keepout_x1
    set y1 [expr {max($y1, $keepout_y1)}]
  }
  if {[passage "$side gap east end" vertical $x2 $y1 $gap_x2 $y2]} {
    lappend gaps "$side gap east end"
    lappend columns [list $x2 $y1 $gap_x2 $y2]
  }
  set inner [expr {$side eq "south" ? "above" : "below"}]
  set outer [expr {$side eq "south" ? "below" : "above"}]
  return [dict create gaps $gaps columns $columns y1 $row_y1 y2 $row_y2 inner $inner outer $outer]
}

set south [make_row south $south_macros]
set north [make_row north $north_macros]

# Add the passages at the band's ends
# QS0 stands at the west end and QS1 at the east end, each with a side
# channel between it and the die edge and a strip above and below it.
lassign [lindex $end_macros 0] west_name west_x1 west_y1 west_x2 west_y2
lassign [lindex $end_macros 1] east_name east_x1 east_y1 east_x2 east_y2
if {$west_x2 >= $east_x1} {
  stop "$west_name and $east_name leave no centre block between them"
}
foreach macro $end_macros {
  if {[lindex $macro 2] <= [dict get $south y2] || [lindex $macro 4] >= [dict get $north y1]} {
    stop "[lindex $macro 0] does not stand between the rows"
  }
}

# Take the narrowest height between a span and each row
proc row_edge {members x1 x2 index pick fallback} {
  set edges {}
  foreach macro $members {
    if {[lindex $macro 3] > $x1 && [lindex $macro 1] < $x2} {
      lappend edges [lindex $macro $index]
    }
  }
  if {[llength $edges] == 0} {
    return $fallback
  }
  return [tcl::mathfunc::$pick {*}$edges]
}

proc north_edge {x1 x2} {
  return [row_edge $::north_macros $x1 $x2 2 min [dict get $::north y1]]
}

proc south_edge {x1 x2} {
  return [row_edge $::south_macros $x1 $x2 4 max [dict get $::south y2]]
}

# Split a strip at the ends of the row macros beside it
# A stretch without a row macro reaches the keep-out where it lies under
# it, so the open pocket east of FS0 is not judged by FS0's height.
proc strip_stretches {side x1 x2 y} {
  global north_macros south_macros keepout_x1 keepout_y1
  set ends [list $x1 $x2]
  foreach macro [set ${side}_macros] {
    foreach x [list [lindex $macro 1] [lindex $macro 3]] {
      if {$x > $x1 && $x < $x2} {
        lappend ends $x
      }
    }
  }
  set ends [lsort -integer -unique $ends]
  set boxes {}
  foreach a [lrange $ends 0 end-1] b [lrange $ends 1 end] {
    if {$side eq "north"} {
      set open [expr {$keepout_x1 < $b ? $keepout_y1 : [dict get $::north y1]}]
      lappend boxes [list $a $y $b [row_edge $north_macros $a $b 2 min $open]]
    } else {
      lappend boxes [list $a [south_edge $a $b] $b $y]
    }
  }
  return $boxes
}

proc end_strips {macro} {
  global stretches
  lassign $macro name x1 y1 x2 y2
  set strip "$name north strip"
  passage $strip horizontal $x1 $y2 $x2 [north_edge $x1 $x2]
  set stretches($strip) [strip_stretches north $x1 $x2 $y2]
  set strip "$name south strip"
  passage $strip horizontal $x1 [south_edge $x1 $x2] $x2 $y1
  set stretches($strip) [strip_stretches south $x1 $x2 $y1]
}

if {![passage "west side channel" vertical $die_x1 $west_y1 $west_x1 $west_y2]} {
  stop "$west_name leaves no side channel at the west die edge"
}
end_strips [lindex $end_macros 0]

# Cut the centre block at its middle
# The cut is 20 um wide rather than a line, so that the short pieces of
# the power grid there are told from the rails as in other passages.
set cut_x [expr {($west_x2 + $east_x1) / 2}]
set cut_half [expr {min(10 * $dbu, ($east_x1 - $west_x2) / 2)}]
set cut_x1 [expr {$cut_x - $cut_half}]
set cut_x2 [expr {$cut_x + $cut_half}]
passage "centre block cut" horizontal $cut_x1 [south_edge $cut_x1 $cut_x2] $cut_x2 [north_edge $cut_x1 $cut_x2]

end_strips [lindex $end_macros 1]
if {![passage "east side channel" vertical $east_x2 $east_y1 $die_x2 $east_y2]} {
  stop "$east_name leaves no side channel at the east die edge"
}
puts [format "route_budget: %s x %.1f to %.1f um, %s x %.1f to %.1f um, centre block %.1f um wide, cut at x %.1f um" \
  $west_name [um $west_x1] [um $west_x2] $east_name [um $east_x1] [um $east_x2] \
  [um [expr {$east_x1 - $west_x2}]] [um $cut_x]]

# Add the outer channels
set north_channel_x2 [expr {$keepout_y1 < $die_y2 ? min($die_x2, $keepout_x1) : $die_x2}]
passage "south channel" horizontal $die_x1 $die_y1 $die_x2 [dict get $south y1]
passage "north channel" horizontal $die_x1 [dict get $north y2] $north_channel_x2 $die_y2
puts "route_budget: [llength $passages] passages"

# Count the supply
# A passage offers the tracks that run along it on the layers of its
# direction, clear of its edges and of the power rails and stripes, each
# layer at its share, and a strip stretch by stretch. A power wire takes
# the tracks that it overlaps anywhere along the stretch. Wires that run
# less than 10 um along the tracks there, and not the whole stretch, are
# the grid's via landing patches, which a route passes with a jog, so they
# are left out.
foreach layer_name [concat [dict get $layers vertical] [dict get $layers horizontal]] {
  set power($layer_name) {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] eq "NULL"} {
        continue
      }
      set layer_name [[$wire getTechLayer] getName]
      if {[info exists power($layer_name)]} {
        lappend power($layer_name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

proc track_positions {layer vertical low high} {
  set grid [$::block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    return [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  }
  # Lay tracks on the tech pitch, half a pitch from the die edge, where the
  # layout has no track grid
  set pitch [$layer getPitch]
  set start [expr {$vertical ? $::die_x1 : $::die_y1}]
  set positions {}
  for {set position [expr {$start + $pitch / 2}]} {$position <= $high} {incr position $pitch} {
    if {$position >= $low} {
      lappend positions $position
    }
  }
  return $positions
}

proc tracks {box direction} {
  global layers shares power
  lassign $box x1 y1 x2 y2
  set vertical [expr {$direction eq "vertical"}]
  if {$vertical} {
    lassign [list $x1 $x2 $y1 $y2] low high along_low along_high
  } else {
    lassign [list $y1 $y2 $x1 $x2] low high along_low along_high
  }
  set shortest [expr {min(10 * $::dbu, $along_high - $along_low)}]
  set counts {}
  foreach layer_name [dict get $layers $direction] {
    set layer [$::tech findLayer $layer_name]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set blocked {}
    foreach box $power($layer_name) {
      lassign $box bx1 by1 bx2 by2
      if {$vertical} {
        lassign [list $bx1 $bx2 $by1 $by2] box_low box_high box_along_low box_along_high
      } else {
        lassign [list $by1 $by2 $bx1 $bx2] box_low box_high box_along_low box_along_high
      }
      set length [expr {min($box_along_high, $along_high) - max($box_along_low, $along_low)}]
      if {$length >= $shortest && $box_high + $clearance > $low && $box_low - $clearance < $high} {
        lappend blocked [expr {$box_low - $clearance}] [expr {$box_high + $clearance}]
      }
    }
    set count 0
    foreach position [track_positions $layer $vertical $low $high] {
      if {$position < $low + $clearance || $position > $high - $clearance} {
        continue
      }
      set free 1
      foreach {block_low block_high} $blocked {
        if {$position > $block_low && $position < $block_high} {
          set free 0
          break
        }
      }
      incr count $free
    }
    lappend counts $layer_name $count
  }
  return $counts
}

foreach name $passages {
  set supplies($name) {}
  foreach box $stretches($name) {
    set counts [tracks $box $direction_of($name)]
    set supply 0.0
    foreach {layer_name count} $counts {
      set supply [expr {$supply + $count * [dict get $shares $layer_name]}]
    }
    lappend supplies($name) [list $box $counts $supply]
  }
  set extents($name) {}
}
puts "route_budget: supply counted"

# Demand model
# No signal crosses a macro, so a net reaches the far side of a macro row
# only through a gap of the row, and the centre block from either end of
# the band only past QS0 or QS1. Each net is reduced to its pin points,
# with a macro pin moved just outside the edge that it sits on, and routed
# by these rules:
# - A net with pins on both sides of a row and none in its gaps crosses the
#   row through the gap with the least detour, which is the gap nearest to
#   the x spans of its pins on either side, and among equals the gap
#   nearest to the straight line between the centroids of the two sides.
# - A net with pins in a gap uses that gap, and a net that uses a gap
#   enters the outer channel or the centre band at the gap's mouth.
# - In the centre band, a point west of QS0's east edge (or east of QS1's
#   west edge) lies in that macro's north strip, south strip or side
#   channel, the strips reaching on to the die edge. A net with such points
#   and points in the centre block or beyond passes every strip that holds
#   one of its points, and its side channel points join the nearer strip.
# - A net that lies wholly at one end, with points in both strips, goes
#   round the macro through the side channel when it has a point there,
#   and otherwise through the side channel or the centre block, whichever
#   is the smaller detour. Side channel points of a net with points in one
#   strip only join that strip.
# - A net with centre points on both sides of the centre block cut crosses
#   it.
# A net occupies a passage from its pins there to the sides where the rest
# of the net lies. Demand is the largest number of nets that cross one cut
# across the passage (east-west in a gap or a side channel, north-south in
# a strip, an outer channel or the centre block cut).
proc span {points index} {
  set values [lmap point $points {lindex $point $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc distance {low high a b} {
  return [expr {max(0, $a - $high, $low - $b)}]
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# Where the line between the centroids of two point sets crosses the line
# at coordinate index = middle
proc crossing {points_a points_b index middle} {
  set other [expr {1 - $index}]
  foreach set {a b} points [list $points_a $points_b] {
    set sum_along 0.0
    set sum_across 0.0
    foreach point $points {
      set sum_along [expr {$sum_along + [lindex $point $index]}]
      set sum_across [expr {$sum_across + [lindex $point $other]}]
    }
    set along($set) [expr {$sum_along / [llength $points]}]
    set across($set) [expr {$sum_across / [llength $points]}]
  }
  if {$along(a) == $along(b)} {
    return [expr {($across(a) + $across(b)) / 2}]
  }
  return [expr {$across(a) + ($across(b) - $across(a)) * ($middle - $along(a)) / ($along(b) - $along(a))}]
}

# Pick the passage with the least detour between two point sets; the
# candidates are {name low high} along the axis other than index
proc choose {candidates points_a points_b index middle} {
  set other [expr {1 - $index}]
  lassign [span $points_a $other] a1 a2
  lassign [span $points_b $other] b1 b2
  set target [crossing $points_a $points_b $index $middle]
  set best {}
  foreach candidate $candidates {
    lassign $candidate name low high
    set detour [expr {[distance $low $high $a1 $a2] + [distance $low $high $b1 $b2]}]
    set miss [distance $low $high $target $target]
    if {$best eq "" || $detour < $best_detour || ($detour == $best_detour && $miss < $best_miss)} {
      set best [list $name [clamp $target $low $high]]
      set best_detour $detour
      set best_miss $miss
    }
  }
  return $best
}

proc use {name low high} {
  global extents
  lappend extents($name) [expr {min($low, $high)}] [expr {max($low, $high)}]
}

# Place a point against a row: a gap's name, above or below
proc row_place {row x y} {
  global region
  foreach gap [dict get $row gaps] {
    lassign $region($gap) x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $gap
    }
  }
  if {$y < [dict get $row y1]} {
    return below
  }
  if {$y > [dict get $row y2]} {
    return above
  }
  foreach column [dict get $row columns] {
    lassign $column x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2} {
      return [expr {2 * $y < $y1 + $y2 ? "below" : "above"}]
    }
  }
  return [dict get $row inner]
}

# Route a net across a row; returns the place of each point and the gap
# mouths where the net enters the centre and the outer channel
proc cross_row {row points} {
  global region
  set places {}
  set sides {below {} above {}}
  set in_gaps [dict create]
  foreach point $points {
    set place [row_place $row {*}$point]
    lappend places $place
    if {$place in {below above}} {
      dict lappend sides $place $point
    } else {
      dict lappend in_gaps $place $point
    }
  }
  set inner [dict get $row inner]
  set outer [dict get $row outer]
  set reach(below) [expr {[llength [dict get $sides below]] > 0}]
  set reach(above) [expr {[llength [dict get $sides above]] > 0}]
  if {[dict size $in_gaps] == 0} {
    if {!$reach(below) || !$reach(above)} {
      return [list $places {} {}]
    }
    set candidates {}
    foreach gap [dict get $row gaps] {
      lassign $region($gap) x1 y1 x2 y2
      lappend candidates [list $gap $x1 $x2]
    }
    set middle [expr {([dict get $row y1] + [dict get $row y2]) / 2.0}]
    set gap [lindex [choose $candidates [dict get $sides below] [dict get $sides above] 1 $middle] 0]
    dict set in_gaps $gap {}
  } elseif {!$reach(below) && !$reach(above) && [dict size $in_gaps] > 1} {
    # Join pins in several gaps of one row through the centre
    set reach($inner) 1
  }
  set inner_mouths {}
  set outer_mouths {}
  dict for {gap gap_points} $in_gaps {
    lassign $region($gap) x1 y1 x2 y2
    set values [lmap point $gap_points {lindex $point 1}]
    if {$reach(below)} {
      lappend values $y1
    }
    if {$reach(above)} {
      lappend values $y2
    }
    use $gap [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    set mouth_x [expr {($x1 + $x2) / 2.0}]
    if {$reach($inner)} {
      lappend inner_mouths [list $mouth_x [expr {$inner eq "above" ? $y2 : $y1}]]
    }
    if {$reach($outer)} {
      lappend outer_mouths [list $mouth_x [expr {$outer eq "above" ? $y2 : $y1}]]
    }
  }
  return [list $places $inner_mouths $outer_mouths]
}

# Route a net's centre points past one end macro
# The end is given in a frame in which its side channel lies west, so the
# x coordinates of QS1's end are negated (sign -1).
proc pass_end {points end} {
  lassign $end sign x1 y1 x2 y2 edge far north_strip south_strip side_channel

  # Sort the points into the zones of the end
  set zones {north {} south {} side {} beyond {}}
  foreach point $points {
    lassign $point x y
    set x [expr {$sign * $x}]
    if {$x >= $x2} {
      set zone beyond
    } elseif {$y >= $y2} {
      set zone north
    } elseif {$y <= $y1} {
      set zone south
    } else {
      set zone side
    }
    dict lappend zones $zone [list $x $y]
  }
  foreach zone {north south side beyond} {
    set has($zone) [expr {[llength [dict get $zones $zone]] > 0}]
  }
  set reach(north) [lmap point [dict get $zones north] {clamp [lindex $point 0] $x1 $x2}]
  set reach(south) [lmap point [dict get $zones south] {clamp [lindex $point 0] $x1 $x2}]
  set reach(side) [lmap point [dict get $zones side] {lindex $point 1}]
  set middle [expr {($y1 + $y2) / 2.0}]

  if {$has(beyond)} {
    # Leave through the strips, joining side channel points to the nearer
    if {$has(side)} {
      set mean [expr {[tcl::mathop::+ {*}$reach(side)] / double([llength $reach(side)])}]
      set strip [expr {$mean >= $middle ? "north" : "south"}]
      lappend reach(side) [expr {$strip eq "north" ? $y2 : $y1}]
      lappend reach($strip) $x1
    }
    foreach strip {north south} {
      if {[llength $reach($strip)] > 0} {
        lappend reach($strip) $x2
      }
    }
  } elseif {$has(north) && $has(south)} {
    # Go round the macro within the end
    set way side
    if {!$has(side)} {
      set candidates [list [list side $edge [expr {$x1 - 1}]] [list centre [expr {$x2 + 1}] $far]]
      set way [lindex [choose $candidates [dict get $zones south] [dict get $zones north] 1 $middle] 0]
    }
    if {$way eq "side"} {
      lappend reach(side) $y1 $y2
      lappend reach(north) $x1
      lappend reach(south) $x1
    } else {
      lappend reach(north) $x2
      lappend reach(south) $x2
    }
  } elseif {$has(side) && ($has(north) || $has(south))} {
    # Join the side channel to the only strip in use
    set strip [expr {$has(north) ? "north" : "south"}]
    lappend reach(side) [expr {$strip eq "north" ? $y2 : $y1}]
    lappend reach($strip) $x1
  }

  # Occupy each passage that holds a point or that the net runs along
  foreach zone {north south side} name [list $north_strip $south_strip $side_channel] {
    if {[llength $reach($zone)] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$reach($zone)]
    set high [tcl::mathfunc::max {*}$reach($zone)]
    if {$zone eq "side"} {
      use $name $low $high
      continue
    }
    set inside 0
    foreach point [dict get $zones $zone] {
      if {[lindex $point 0] >= $x1} {
        set inside 1
      }
    }
    if {$high > $low || $inside} {
      use $name [expr {$sign * $low}] [expr {$sign * $high}]
    }
  }
}

# Cross the centre block cut with the span of a net's centre points
proc cross_cut {points} {
  global region
  lassign $region(centre block cut) x1 y1 x2 y2
  lassign [span $points 0] low high
  set low [clamp $low $x1 $x2]
  set high [clamp $high $x1 $x2]
  if {$high > $low} {
    use "centre block cut" $low $high
  }
}

# Collect the pin points of a net
# A macro pin is moved just outside the nearest edge of its macro, so that
# it lies in the gap, channel or passage that it faces.
proc pin_points {net} {
  global macro_box unplaced
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[info exists macro_box($inst)]} {
      lassign $macro_box($inst) x1 y1 x2 y2
      set nearest [lsort -real -index 0 [list \
        [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 1}] $y] \
        [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 1}]]]]
      lassign [lindex $nearest 0] gap x y
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED} || [llength [$bpin getBoxes]] == 0} {
        continue
      }
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set placed 1
      break
    }
    if {!$placed} {
      incr unplaced
    }
  }
  return $points
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set macro_box($inst) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Describe each end in its own frame
set ends [list \
  [list 1 $west_x1 $west_y1 $west_x2 $west_y2 $die_x1 $die_x2 \
    "$west_name north strip" "$west_name south strip" "west side channel"] \
  [list -1 [expr {-$east_x2}] $east_y1 [expr {-$east_x1}] $east_y2 [expr {-$die_x2}] [expr {-$die_x1}] \
    "$east_name north strip" "$east_name south strip" "east side channel"]]

# Count the demand
set unplaced 0
set routed 0
set pins 0
set south_inner [dict get $south inner]
set north_inner [dict get $north inner]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points [pin_points $net]
  if {[llength $points] < 2} {
    continue
  }
  incr routed
  incr pins [llength $points]
  lassign [cross_row $south $points] south_places south_mouths south_channel
  lassign [cross_row $north $points] north_places north_mouths north_channel
  set centre [concat $south_mouths $north_mouths]
  foreach point $points south_place $south_places north_place $north_places {
    if {$south_place eq $south_inner && $north_place eq $north_inner} {
      lappend centre $point
    } elseif {$south_place eq [dict get $south outer]} {
      lappend south_channel $point
    } elseif {$north_place eq [dict get $north outer]} {
      lappend north_channel $point
    }
  }
  foreach {name channel} [list "south channel" $south_channel "north channel" $north_channel] {
    if {[llength $channel] > 0 && [info exists region($name)]} {
      use $name {*}[span $channel 0]
    }
  }
  if {[llength $centre] > 1} {
    foreach end $ends {
      pass_end $centre $end
    }
    cross_cut $centre
  }
}
if {$unplaced > 0} {
  stop "$unplaced pins of signal nets belong to unplaced cells or ports"
}
if {$routed == 0} {
  stop "no signal net with two or more pins"
}
puts "route_budget: $routed signal nets with $pins pins"

# Find the worst cut of a passage
# Extents are taken as half open, so two nets that meet at a gap's mouth
# from either side share no cut, and a net whose pins in the passage lie
# on one cut takes no track along it.
proc worst_cut {values} {
  set events {}
  foreach {low high} $values {
    lappend events [list $low 1] [list $high 0]
  }
  set events [lsort -real -index 0 [lsort -integer -index 1 $events]]
  set count 0
  set worst 0
  set where 0
  foreach event $events {
    lassign $event position opening
    if {!$opening} {
      incr count -1
    } else {
      incr count
      if {$count > $worst} {
        set worst $count
        set where $position
      }
    }
  }
  return [list $worst $where]
}

# Report every passage
# A passage passes at up to 90% of its supply. The model takes one track
# per net at the worst cut and ignores vias, jogs and pin access, and the
# router needs free tracks to converge and to move nets to a neighbouring
# gap, so the last tenth stays in reserve.
set margin 0.9
set over {}
puts "route_budget: gaps and side channels count the nets running north-south across their worst east-west cut"
puts "route_budget: strips, outer channels and the centre block cut count the nets running east-west across their worst north-south cut"
puts "route_budget: a strip is given at its stretch (under one row macro, a gap or the keep-out) with the highest ratio"
puts [format "route_budget: %-28s %-10s %8s  %-18s %7s %6s %6s %9s %6s  %s" \
  passage direction "width um" "tracks per layer" supply nets demand "cut at um" ratio result]
foreach name $passages {
  set vertical [expr {$direction_of($name) eq "vertical"}]
  set nets [expr {[llength $extents($name)] / 2}]

  # Take the stretch with the highest share of its tracks in use
  set worst {}
  foreach stretch $supplies($name) {
    lassign $stretch box counts supply
    lassign $box x1 y1 x2 y2
    if {$vertical} {
      lassign [list $y1 $y2] along_low along_high
    } else {
      lassign [list $x1 $x2] along_low along_high
    }
    set clipped {}
    foreach {low high} $extents($name) {
      set low [expr {max($low, $along_low)}]
      set high [expr {min($high, $along_high)}]
      if {$high > $low} {
        lappend clipped $low $high
      }
    }
    lassign [worst_cut $clipped] demand where
    set share [expr {$supply > 0 ? $demand / $supply : ($demand > 0 ? 1e9 : 0.0)}]
    if {$worst eq "" || $share > [lindex $worst end]} {
      set width [um [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]]
      set worst [list $width $counts $supply $demand $where $share]
    }
  }
  lassign $worst width counts supply demand where share
  if {$supply > 0} {
    set ratio [format %.2f $share]
  } else {
    set ratio [expr {$demand > 0 ? "none" : "0.00"}]
  }
  if {$demand <= $margin * $supply} {
    set result ok
  } else {
    set result over
    lappend over $name
  }
  set cut [expr {$demand > 0 ? [format %.1f [um $where]] : "-"}]
  puts [format "route_budget: %-28s %-10s %8.1f  %-18s %7.1f %6d %6d %9s %6s  %s" \
    $name $direction_of($name) $width $counts $supply $nets $demand $cut \
    $ratio $result]
}
puts [format "route_budget: a passage passes with demand up to %.0f%% of its supply" [expr {100 * $margin}]]

set count [llength $over]
if {$count > 0} {
  puts "ROUTE_BUDGET FAIL ($count [expr {$count == 1 ? {passage} : {passages}}]: [join $over {, }])"
  exit 1
}
puts "ROUTE_BUDGET PASS"
exit 0
