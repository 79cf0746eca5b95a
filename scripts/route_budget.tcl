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

# Split them into the south row, the north row and the island
# A row is every macro that overlaps the lowest (or highest) macro in y.
set lowest [lindex [lsort -integer -index 2 $macros] 0]
set highest [lindex [lsort -integer -index 4 $macros] end]
set south_macros {}
set north_macros {}
set island_macros {}
foreach macro $macros {
  lassign $macro name x1 y1 x2 y2
  if {$y1 < [lindex $lowest 4]} {
    lappend south_macros $macro
  } elseif {$y2 > [lindex $highest 2]} {
    lappend north_macros $macro
  } else {
    lappend island_macros $macro
  }
}
set south_macros [lsort -integer -index 1 $south_macros]
set north_macros [lsort -integer -index 1 $north_macros]
set island_macros [lsort -integer -index 1 $island_macros]
foreach {group members count} [list "south row" $south_macros 3 "north row" $north_macros 3 island $island_macros 2] {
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
# die edge, because wires may use the margin outside the rows.
set passages {}
proc passage {name direction x1 y1 x2 y2} {
  global passages region direction_of
  if {$x2 <= $x1 || $y2 <= $y1} {
    return 0
  }
  lappend passages $name
  set region($name) [list $x1 $y1 $x2 $y2]
  set direction_of($name) $direction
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

# Add the island passages
set island_x1 [tcl::mathfunc::min {*}[lmap macro $island_macros {lindex $macro 1}]]
set island_y1 [tcl::mathfunc::min {*}[lmap macro $island_macros {lindex $macro 2}]]
set island_x2 [tcl::mathfunc::max {*}[lmap macro $island_macros {lindex $macro 3}]]
set island_y2 [tcl::mathfunc::max {*}[lmap macro $island_macros {lindex $macro 4}]]
if {$island_y1 <= [dict get $south y2] || $island_y2 >= [dict get $north y1]} {
  stop "the island macros do not stand between the rows"
}

# Take the narrowest height between the island and each row
proc row_edge {members island_x1 island_x2 index pick} {
  set edges {}
  foreach macro $members {
    if {[lindex $macro 3] > $island_x1 && [lindex $macro 1] < $island_x2} {
      lappend edges [lindex $macro $index]
    }
  }
  return [tcl::mathfunc::$pick {*}$edges]
}
set north_edge [row_edge $north_macros $island_x1 $island_x2 2 min]
set south_edge [row_edge $south_macros $island_x1 $island_x2 4 max]

set inner_gaps {}
set previous {}
foreach macro $island_macros {
  if {$previous ne ""} {
    lassign [overlap [lindex $previous 2] [lindex $previous 4] [lindex $macro 2] [lindex $macro 4]] gap_y1 gap_y2
    set name "island gap [lindex $previous 0]-[lindex $macro 0]"
    if {[passage $name vertical [lindex $previous 3] $gap_y1 [lindex $macro 1] $gap_y2]} {
      lappend inner_gaps $name
    }
  }
  set previous $macro
}
passage "island north" horizontal $island_x1 $island_y2 $island_x2 $north_edge
passage "island south" horizontal $island_x1 $south_edge $island_x2 $island_y1
passage "island west end" vertical $die_x1 $island_y1 $island_x1 $island_y2
passage "island east end" vertical $island_x2 $island_y1 $die_x2 $island_y2

# Add the outer channels
set north_channel_x2 [expr {$keepout_y1 < $die_y2 ? min($die_x2, $keepout_x1) : $die_x2}]
passage "south channel" horizontal $die_x1 $die_y1 $die_x2 [dict get $south y1]
passage "north channel" horizontal $die_x1 [dict get $north y2] $north_channel_x2 $die_y2
puts "route_budget: [llength $passages] passages"

# Count the supply
# A passage offers the tracks that run along it on the layers of its
# direction, clear of its edges and of the power rails and stripes, each
# layer at its share. A power wire takes the tracks that it overlaps
# anywhere along the passage. Wires shorter than 10 um along the tracks are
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

proc tracks {name} {
  global region direction_of layers shares power
  lassign $region($name) x1 y1 x2 y2
  set vertical [expr {$direction_of($name) eq "vertical"}]
  if {$vertical} {
    lassign [list $x1 $x2 $y1 $y2] low high along_low along_high
  } else {
    lassign [list $y1 $y2 $x1 $x2] low high along_low along_high
  }
  set shortest [expr {10 * $::dbu}]
  set counts {}
  foreach layer_name [dict get $layers $direction_of($name)] {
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
  set track_count($name) [tracks $name]
  set supply($name) 0.0
  foreach {layer_name count} $track_count($name) {
    set supply($name) [expr {$supply($name) + $count * [dict get $shares $layer_name]}]
  }
  set extents($name) {}
}
puts "route_budget: supply counted"

# Demand model
# No signal crosses a macro, so a net reaches the far side of a macro row
# only through a gap of the row, and the far side of the island only around
# it. Each net is reduced to its pin points, with a macro pin moved just
# outside the edge that it sits on, and routed by these rules:
# - A net with pins on both sides of a row and none in its gaps crosses the
#   row through the gap with the least detour, which is the gap nearest to
#   the x spans of its pins on either side, and among equals the gap
#   nearest to the straight line between the centroids of the two sides.
# - A net with pins in a gap uses that gap, and a net that uses a gap
#   enters the outer channel or the centre band at the gap's mouth.
# - In the centre band, a net with pins north and south of the island and
#   none beside it takes the west end, the inner gap or the east end by the
#   same rule. A net with pins west and east of the island and none above or
#   below it takes the north or the south passage. A pin in the inner gap
#   leaves it at the nearer end.
# - A net with pins in a passage uses that passage.
# A net occupies a passage from its pins there to the sides where the rest
# of the net lies. Demand is the largest number of nets that cross one cut
# across the passage (east-west in a gap or an island end, north-south in an
# outer channel or an island passage).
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

# Route a net's centre points around the island
proc round_island {points} {
  global island_x1 island_y1 island_x2 island_y2 north_edge south_edge inner_gaps region die_x1 die_x2

  # Cross the island north-south
  set north {}
  set south {}
  set beside 0
  foreach point $points {
    set y [lindex $point 1]
    if {$y > $island_y2} {
      lappend north $point
    } elseif {$y < $island_y1} {
      lappend south $point
    } else {
      incr beside
    }
  }
  if {[llength $north] > 0 && [llength $south] > 0 && $beside == 0} {
    set candidates [list [list "island west end" $die_x1 [expr {$island_x1 - 1}]]]
    foreach gap $inner_gaps {
      lassign $region($gap) x1 y1 x2 y2
      lappend candidates [list $gap $x1 $x2]
    }
    lappend candidates [list "island east end" [expr {$island_x2 + 1}] $die_x2]
    set middle [expr {($island_y1 + $island_y2) / 2.0}]
    lassign [choose $candidates $south $north 1 $middle] corridor x
    lappend points [list $x $island_y1] [list $x $island_y2]
  }

  # Leave the inner gap at the nearer end
  set exits {}
  set outside 0
  foreach point $points {
    lassign $point x y
    if {$x >= $island_x1 && $x <= $island_x2 && $y > $island_y1 && $y < $island_y2} {
      lappend exits [list $x [expr {2 * $y >= $island_y1 + $island_y2 ? $island_y2 : $island_y1}]]
    } else {
      incr outside
    }
  }
  if {$outside > 0} {
    set points [concat $points $exits]
  }

  # Cross the island east-west
  set west {}
  set east {}
  set passing 0
  foreach point $points {
    lassign $point x y
    if {$x < $island_x1} {
      lappend west $point
    } elseif {$x > $island_x2} {
      lappend east $point
    } elseif {$y >= $island_y2 || $y <= $island_y1} {
      incr passing
    }
  }
  if {[llength $west] > 0 && [llength $east] > 0 && $passing == 0} {
    set candidates [list [list "island south" $south_edge $island_y1] [list "island north" $island_y2 $north_edge]]
    set middle [expr {($island_x1 + $island_x2) / 2.0}]
    set passage [lindex [choose $candidates $west $east 0 $middle] 0]
    lassign $region($passage) x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2.0}]
    lappend points [list $island_x1 $y] [list $island_x2 $y]
  }

  # Occupy each passage that holds a point, up to the sides beyond it
  set members [dict create]
  set reach [dict create]
  foreach point $points {
    lassign $point x y
    set within [expr {$x >= $island_x1 && $x <= $island_x2}]
    set level [expr {$y >= $island_y1 && $y <= $island_y2}]
    if {$within && $y >= $island_y2} {
      dict set members "island north" 1
    }
    if {$within && $y <= $island_y1} {
      dict set members "island south" 1
    }
    if {$x < $island_x1 && $level} {
      dict set members "island west end" 1
    }
    if {$x > $island_x2 && $level} {
      dict set members "island east end" 1
    }
    foreach gap $inner_gaps {
      lassign $region($gap) x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        dict set members $gap 1
      }
    }
    set clamped_x [clamp $x $island_x1 $island_x2]
    set clamped_y [clamp $y $island_y1 $island_y2]
    if {$y >= $island_y1} {
      dict lappend reach "island north" $clamped_x
    }
    if {$y <= $island_y2} {
      dict lappend reach "island south" $clamped_x
    }
    if {$x <= $island_x2} {
      dict lappend reach "island west end" $clamped_y
    }
    if {$x >= $island_x1} {
      dict lappend reach "island east end" $clamped_y
    }
    if {$within} {
      foreach gap $inner_gaps {
        dict lappend reach $gap $clamped_y
      }
    }
  }
  foreach name [dict keys $members] {
    set values [dict get $reach $name]
    use $name [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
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
    round_island $centre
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
set over 0
puts [format "route_budget: %-28s %-10s %8s  %-18s %7s %6s %6s %9s %6s  %s" \
  passage direction "width um" "tracks per layer" supply nets demand "cut at um" ratio result]
foreach name $passages {
  lassign $region($name) x1 y1 x2 y2
  set width [um [expr {$direction_of($name) eq "vertical" ? $x2 - $x1 : $y2 - $y1}]]
  lassign [worst_cut $extents($name)] demand where
  set nets [expr {[llength $extents($name)] / 2}]
  if {$supply($name) > 0} {
    set ratio [format %.2f [expr {$demand / $supply($name)}]]
  } else {
    set ratio [expr {$demand > 0 ? "none" : "0.00"}]
  }
  if {$demand <= $margin * $supply($name)} {
    set result ok
  } else {
    set result over
    incr over
  }
  set cut [expr {$demand > 0 ? [format %.1f [um $where]] : "-"}]
  puts [format "route_budget: %-28s %-10s %8.1f  %-18s %7.1f %6d %6d %9s %6s  %s" \
    $name $direction_of($name) $width $track_count($name) $supply($name) $nets $demand $cut \
    $ratio $result]
}
puts [format "route_budget: a passage passes with demand up to %.0f%% of its supply" [expr {100 * $margin}]]

if {$over > 0} {
  puts "ROUTE_BUDGET FAIL ($over [expr {$over == 1 ? {passage} : {passages}}])"
  exit 1
}
puts "ROUTE_BUDGET PASS"
exit 0
