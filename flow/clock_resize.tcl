# Size the buffers below the clock gates to their loads
#
# The tree builder takes clkbuf_16 (25 um2) for every buffer, also in the
# branch below each clock gate, however few its sinks: on run n7b's final
# database 2,489 of the 5,036 clock cells were clkbuf_16 (62,285 um2, 8% of
# the cell area), and each of the 606 clock gates drove 3 to 11 buffers (288
# of them 3, a gate with 2 sinks among them). Beside QS0's north-east
# corner, where the route leaves most of its violations, the branches of
# csr's parameter-set gates were 6,000 of the 7,800 um2 that the tree and
# the repairs added to the 200 x 250 um east of the corner after placement
# (61% to 77% of the area), and at QS1's south-west corner about 1,700 um2.
#
# Each buffer in a gate's branch takes the smallest of clkbuf_2, 4, 8 and 16
# whose loads' clock slew at the slow corner, on the placement's estimate,
# stays within 0.16 ns, or within 5 ps of the slew that they had before where
# that was higher. A size that misses it goes up one step, pass by pass. The
# touch-up that follows splits the leaves whose clock pins are over 0.17 ns,
# so the limit here stays below that. Buffers that are kept (dont_touch) are
# left as they are. A new size changes the driver of a net, and the timer
# drops that net's parasitics until they are estimated again (without them
# the first scratch session read too low a slew, and a tree stage built from
# it buffered 108 groups of far sinks), so every reading follows
# estimate_parasitics.
#
# With ::cr_shrink set to 0 the script only raises: post_cts.tcl runs it so
# after the touch-up, whose split copies of a leaf buffer load the leaf's
# parent, which may now be small. The script reports the cells and area before and after,
# the clock slew at the gates' sinks, and how far each gate's mean sink
# arrival moved.
#
# Hook scripts run inside a procedure, so what the procedures here share is
# global (::cr_dbu, ::cr_scenes).
#
# On n7b's tree database (4_1_cts.odb, after its touch-up and repairs) a
# scratch session took the 2,080 branch buffers from 49,848 to 29,606 um2
# (430 clkbuf_2, 300 clkbuf_4, 762 clkbuf_8, 588 clkbuf_16), with 198 sinks
# over 0.16 ns against 211 before (worst 0.166 ns). The gates' mean sink
# arrival moved by -0.068 to +0.111 ns (median +0.025 ns), which the
# touch-up and the setup and hold repairs that follow see.

set cr_block [ord::get_db_block]
set ::cr_dbu [$cr_block getDbUnitsPerMicron]
set ::cr_scenes [lmap scene [sta::scenes] {sta::find_scene $scene}]
set cr_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cr_slew_limit 0.16

proc cr_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::cr_dbu) / $::cr_dbu}]
}

proc cr_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Worst slew at a pin over every corner and both edges, in ns
proc cr_slew {iterm} {
  set pin [cr_pin $iterm]
  set slew 0.0
  foreach edge {rise fall} {
    set text [[lindex [$pin vertices] 0] slew_scenes_string $edge $::cr_scenes max false 6]
    set slew [expr {max($slew, [sta::time_ui_sta $text] * 1e9)}]
  }
  return $slew
}

# Late arrival of the rising clock edge at a pin, in ns
proc cr_arrival {iterm} {
  set pin [cr_pin $iterm]
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [expr {[[$paths next] arrival] * 1e9}]
    if {$late eq "" || $time > $late} {
      set late $time
    }
  }
  $paths finish
  return $late
}

proc cr_is_buffer {inst} {
  return [regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]
}

# The buffers and the sink clock pins of a gate's branch
proc cr_branch {gate} {
  set buffers {}
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cr_is_buffer $inst]} {
        lappend buffers $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc cr_load_slew {buffer} {
  set worst 0.0
  foreach out [$buffer getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [cr_slew $iterm])}]
      }
    }
  }
  return $worst
}

# Parasitics and timing are brought up to date before each reading
proc cr_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set cr_shrink 1
if {[info exists ::cr_shrink]} {
  set cr_shrink $::cr_shrink
}

# Gather the branches
cr_update
set cr_gates {}
set cr_buffers {}
set cr_before_cells 0
set cr_before_area 0.0
set cr_over_before 0
set cr_slew_before {}
foreach inst [$cr_block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [cr_branch $inst] buffers sinks
  set arrivals [lmap iterm $sinks {cr_arrival $iterm}]
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  lappend cr_gates [list $inst $sinks $mean]
  foreach iterm $sinks {
    if {[cr_slew $iterm] > $cr_slew_limit} {
      incr cr_over_before
    }
  }
  foreach buffer $buffers {
    if {[$buffer isDoNotTouch]} {
      continue
    }
    lappend cr_buffers $buffer
    if {$cr_shrink} {
      dict set cr_slew_before [$buffer getName] [cr_load_slew $buffer]
    }
    incr cr_before_cells
    set cr_before_area [expr {$cr_before_area + [cr_area [$buffer getMaster]]}]
  }
}
puts [format "clock_resize: %s, %d gates, %d buffers in their branches, %.0f um2, %d sinks over %.2f ns" \
  [expr {$cr_shrink ? "shrink and raise" : "raise only"}] [llength $cr_gates] $cr_before_cells $cr_before_area $cr_over_before $cr_slew_limit]

# Smallest size first, then one step up where the loads' slew is over
set cr_size {}
foreach buffer $cr_buffers {
  set step [lsearch -exact $cr_cells [[$buffer getMaster] getName]]
  if {$cr_shrink || $step < 0} {
    set step 0
    $buffer swapMaster [[ord::get_db] findMaster [lindex $cr_cells 0]]
  }
  dict set cr_size [$buffer getName] $step
}
for {set pass 1} {$pass <= 8} {incr pass} {
  set raised 0
  cr_update
  foreach buffer $cr_buffers {
    set step [dict get $cr_size [$buffer getName]]
    set limit $cr_slew_limit
    if {$cr_shrink} {
      set limit [expr {max($limit, [dict get $cr_slew_before [$buffer getName]] + 0.005)}]
    }
    if {$step + 1 < [llength $cr_cells] && [cr_load_slew $buffer] > $limit} {
      dict set cr_size [$buffer getName] [incr step]
      $buffer swapMaster [[ord::get_db] findMaster [lindex $cr_cells $step]]
      incr raised
    }
  }
  puts "clock_resize: pass $pass raised $raised buffers"
  if {$raised == 0} {
    break
  }
}

# Report
cr_update
set cr_after_area 0.0
set cr_count [dict create]
foreach buffer $cr_buffers {
  set master [$buffer getMaster]
  set cr_after_area [expr {$cr_after_area + [cr_area $master]}]
  dict incr cr_count [$master getName]
}
puts [format "clock_resize: %.0f um2 after (%.0f um2 less)" $cr_after_area [expr {$cr_before_area - $cr_after_area}]]
dict for {cell count} $cr_count {
  puts "clock_resize:   $cell $count"
}
set cr_worst 0.0
set cr_over 0
set cr_moves {}
foreach gate $cr_gates {
  lassign $gate inst sinks mean
  if {![llength $sinks]} {
    continue
  }
  set arrivals [lmap iterm $sinks {cr_arrival $iterm}]
  set now [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend cr_moves [expr {$now - $mean}]
  foreach iterm $sinks {
    set slew [cr_slew $iterm]
    set cr_worst [expr {max($cr_worst, $slew)}]
    if {$slew > $cr_slew_limit} {
      incr cr_over
    }
  }
}
set cr_moves [lsort -real $cr_moves]
set cr_n [llength $cr_moves]
if {$cr_n} {
  puts [format "clock_resize: mean sink arrival moved %.3f to %.3f ns (median %.3f)" \
    [lindex $cr_moves 0] [lindex $cr_moves end] [lindex $cr_moves [expr {$cr_n / 2}]]]
}
puts [format "clock_resize: worst sink clock slew %.3f ns, %d sinks over %.2f ns" $cr_worst $cr_over $cr_slew_limit]
