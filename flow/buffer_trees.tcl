# Balanced trees in place of deep buffer chains
#
# Synthesis buffers a net of many loads as a chain, and the resizer extends
# it. In run n1 the select bits u_pi_update.fs1_group_c4[0] and [2] reached
# their 300 mux4 selects through 56 and 57 buffers up to 17 deep, which made
# the worst setup path of its sign-off (-0.431 ns at 12.6 ns, about 8 ns of
# buffers), and some 40 more nets of 48 loads or more ran through 5 to 14
# levels. After detailed placement, each such tree is taken down and built
# again by bisection of its loads' locations, at most 24 loads a buffer, so
# that its depth grows with the logarithm of its loads. The timing repair
# that follows sizes the new buffers, and detailed placement legalizes them.
#
# Left alone: clock nets (the tree builder's), nets of 1,000 loads and more
# (built before global placement by fanout_trees.tcl), and fixed or
# do-not-touch buffers such as the SRAM drivers and port buffers, which
# count as loads.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_min_depth 5
set tree_min_loads 48
set tree_max_loads 1000
set tree_leaf_loads 24
set tree_cell sky130_fd_sc_hd__buf_8

proc tree_is_buffer {inst} {
  if {[$inst isFixed] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(sram_drv|input|output)} [$inst getName]]} {
    return 0
  }
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

# Walk a net's buffer tree: its buffers, its loads and its depth
proc tree_walk {net depth} {
  upvar 1 buffers buffers loads loads deepest deepest
  if {$depth > $deepest} {
    set deepest $depth
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_is_buffer $inst]} {
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          tree_walk [$out getNet] [expr {$depth + 1}]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
}

# Cut a list of {iterm x y} into groups of at most limit by bisection
proc tree_bisect {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lsort -integer -index 1 $sinks]
  set ys [lsort -integer -index 2 $sinks]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [tree_bisect [lrange $sorted $half end] $limit]]
}

# Find the roots: outputs of cells that are not buffers, whose trees are deep
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [tree_is_buffer $inst]} {
    continue
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set buffers {}
    set loads {}
    set deepest 0
    tree_walk $net 0
    set count [llength $loads]
    if {$deepest >= $tree_min_depth && $count >= $tree_min_loads && $count < $tree_max_loads} {
      lappend roots [list $net [lmap buffer $buffers {$buffer getName}] $deepest $count]
    }
  }
}
puts "buffer_trees: [llength $roots] nets with trees of $tree_min_depth levels or more"

# Take each tree down and build it again
set removed_total 0
set built_total 0
foreach root $roots {
  lassign $root net names depth count
  set name [$net getName]
  if {[llength $names] == 0} {
    continue
  }
  # remove_buffers with no instance strips every buffer of the design, so it
  # is called only with this tree's own buffers, found again by name
  set found [lmap buffer_name $names {
    expr {[$block findInst $buffer_name] ne "NULL" ? $buffer_name : [continue]}
  }]
  if {[llength $found] != [llength $names]} {
    error "buffer_trees: $name: [expr {[llength $names] - [llength $found]}] buffers not found"
  }
  remove_buffers {*}[lmap buffer_name $found {get_cells $buffer_name}]
  incr removed_total [llength $found]

  # The loads now hang on the root's net, possibly renamed by the removal
  set sinks_net $net
  set buffers {}
  set loads {}
  set deepest 0
  tree_walk $sinks_net 0
  if {[llength $buffers] != 0} {
    error "buffer_trees: $name: [llength $buffers] buffers left after removal"
  }
  if {[llength $loads] != $count} {
    error "buffer_trees: $name: [llength $loads] loads after removal, $count before"
  }

  # Build from the leaves up
  set level 0
  set built 0
  while {1} {
    set sinks {}
    foreach iterm [$sinks_net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $sinks] <= $tree_leaf_loads} {
      break
    }
    foreach group [tree_bisect $sinks $tree_leaf_loads] {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group] / double($dbu)}]
      set y [expr {$sum_y / [llength $group] / double($dbu)}]
      insert_buffer -buffer_cell $tree_cell -load_pins $pins -location [list $x $y] \
        -buffer_name chain_tree -net_name chain_tree_net
      incr built
    }
    incr level
  }
  incr built_total $built
  puts "buffer_trees: [$sinks_net getName], $count loads: [llength $found] buffers in $depth levels\
    replaced by $built in $level"
}
puts "buffer_trees: $removed_total buffers removed, $built_total built"
