# Changes of an ECO round against the database that it started from
# eco/eco_round.tcl and eco/eco_route.tcl read this: the round's own session
# counts what repair and legalization changed, and the route's session counts
# it again with any antenna diodes. placed_before holds each instance's
# master and location before the round.

# Instances added, removed and resized
proc find_changes {block placed_before} {
  set changes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $placed_before $name]} {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set changes $name [list added $master]
      }
    } elseif {[lindex [dict get $placed_before $name] 0] ne $master} {
      dict set changes $name [list resized [lindex [dict get $placed_before $name] 0] $master]
    }
  }
  dict for {name before} $placed_before {
    if {[$block findInst $name] eq "NULL"} {
      dict set changes $name [list removed [lindex $before 0]]
    }
  }
  return $changes
}

# Instances moved, added to the changes
proc find_moves {block placed_before changes} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name before} $placed_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign $before master x_before y_before
    if {$x != $x_before || $y != $y_before} {
      set move [format "%.3f %.3f" [expr {double($x - $x_before) / $dbu}] [expr {double($y - $y_before) / $dbu}]]
      if {[dict exists $changes $name]} {
        dict lappend changes $name moved {*}$move
      } else {
        dict set changes $name [list moved {*}$move]
      }
    }
  }
  return $changes
}

# Write the list of changes and stop above the limit
proc write_changes {changes counted round round_dir limit_pct} {
  set counts {added 0 removed 0 resized 0 moved 0}
  set list [open $round_dir/changes.txt w]
  foreach name [lsort [dict keys $changes]] {
    set change [dict get $changes $name]
    puts $list "$name $change"
    foreach kind {added removed resized moved} {
      if {$kind in $change} {
        dict incr counts $kind
      }
    }
  }
  set touched [dict size $changes]
  set share [expr {100.0 * $touched / $counted}]
  set summary [format "round %s touched %d of %d instances (%.2f%%): %d added, %d removed, %d resized, %d moved" \
    $round $touched $counted $share [dict get $counts added] [dict get $counts removed] \
    [dict get $counts resized] [dict get $counts moved]]
  puts $list $summary
  close $list
  puts "eco_round: $summary"
  if {$share > $limit_pct} {
    error "eco_round: round $round touched [format %.2f $share]% of the instances, over the limit of $limit_pct%"
  }
}
