# Clock touch-up (sourced by flow/post_cts.tcl after the tree, and by
# eco_round.tcl on a routed database)
#
# Three fixes to the built tree, and a fourth before routing, each found
# from the parasitics that the caller has estimated or read:
#
# - Port registers whose clock branch comes early. Sign-off holds every
#   register on a port path within ECO_PORT_SKEW_NS of the mean clock
#   arrival of all core_clk registers at each corner. The tree builder
#   balanced the gated branches of the enqueue ring coarsely: on run n4 the
#   ring's registers came 0.46 to 0.71 ns before the mean at ss. Each clock
#   gate whose port registers come on average more than 0.6 of the limit
#   early gets one delay cell on its output, the one from a short list that
#   brings the group's mean arrival nearest the overall mean.
# - Port registers whose clock branch comes late, before routing only
#   (::cb_move_late): the gate's clock pin moves up the tree (below).
# - Register clock pins whose slew at ss is over ECO_CLOCK_SLEW_NS. On run
#   n4's routed tree 155 ps at tt read 0.253 ns at ss, so 0.235 ns at ss
#   stands for about 143 ps at tt, under the 150 ps limit. Such a leaf is
#   split in two by a copy of its buffer, up to three passes (below).
#
# - SRAM ports whose inputs miss setup while their read data has time to
#   spare. On run n4 the dequeue flow index reached QS1's csb1 through four
#   mux4 levels (5.7 ns at ss) and missed the flow period by 0.57 ns after
#   repair, while QS0's read data kept 2.1 ns. Such a port's clock pin gets a
#   delay cell that moves its capture later, by no more than the read data's
#   setup slack and the inputs' hold slack allow, each less 0.3 ns, so that
#   neither needs repair (hold buffers on SRAM inputs would break their
#   drivers' distance).
#
# Inputs: block; ECO_PORT_SKEW_NS, ECO_CLOCK_SLEW_NS and ECO_PORT_PATTERNS
# in the environment; ::cb_after_insert, if set, runs after each insertion
# (the flow estimates the new wires there). Output: clock_changed, a dict of
# the clock nets whose pins change, which a round routes again; the new
# cells and nets are kept from the repairs (the flow releases them).

set dbu [$block getDbUnitsPerMicron]
set clock_changed {}
set balance_log {}

proc cb_late_arrival {pin} {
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

proc cb_timing_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cb_is_register {inst} {
  return [regexp {__(s?df|sedf|dl|s?dlx)} [[$inst getMaster] getName]]
}

proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Keep a new cell and its nets from the repairs that follow
# Before routing (::cb_no_keep set) nothing is kept: the repairs leave the
# clock network alone there, and with kept nets the placement estimate
# stopped with EST-0104 on the next insertion.
proc cb_keep_net {net} {
  if {![info exists ::cb_no_keep]} {
    $net setDoNotTouch 1
  }
}
proc cb_keep {inst} {
  if {[info exists ::cb_no_keep]} {
    return
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      cb_keep_net $net
    }
  }
}

# Insert a buffer before loads that the round keeps
# insert_buffer refuses loads of a kept cell (RSZ-3017), such as the first
# clock buffer below a gate, so they are released around it.
proc cb_insert_buffer {cell loads location buffer_name net_name} {
  set released {}
  foreach load $loads {
    set inst [[sta::sta_to_db_pin $load] getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  }
  insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $buffer_name -net_name $net_name
  foreach inst $released {
    $inst setDoNotTouch 1
  }
  cb_after_change
}

# Before routing, the caller estimates the new nets' wires here, after each
# insertion and after the last swap of a trial: an insertion after a swap
# with no estimate between stopped with EST-0104
proc cb_after_change {} {
  if {[info exists ::cb_after_insert]} {
    uplevel #0 $::cb_after_insert
  }
}

# Mean late arrival over core_clk's registers
sta::worst_slack_cmd max
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set time [cb_late_arrival $pin]
  if {$time ne ""} {
    set arrival_sum [expr {$arrival_sum + $time}]
    incr arrival_count
  }
}
set mean_arrival [expr {$arrival_sum / $arrival_count}]
puts "clock_balance: mean clock arrival [format %.3f $mean_arrival] ns over $arrival_count core_clk register pins"

# Registers on port paths: a walk through the logic from each core_clk port
# to the first registers, forward from inputs and backward from outputs
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $::env(ECO_PORT_PATTERNS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set front [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
          continue
        }
        if {[cb_is_register $inst]} {
          dict set port_registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
            lappend next $other_net
          }
        }
      }
    }
    set front $next
  }
}
puts "clock_balance: [dict size $port_registers] registers on port paths"

# Group them by the clock gate above their branch
set groups {}
dict for {name inst} $port_registers {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set gate ""
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [cb_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[regexp {dlclkp} [[$driver_inst getMaster] getName]]} {
      set gate $driver_inst
      break
    }
    set input NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$gate ne ""} {
    dict lappend groups [$gate getName] [cb_timing_pin $clock]
  }
}

proc cb_group_offset {pins mean} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [cb_late_arrival $pin] - $mean}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay the early branches
set trigger [expr {0.6 * $::env(ECO_PORT_SKEW_NS)}]
set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
                 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set delayed 0
dict for {gate_name pins} $groups {
  sta::worst_slack_cmd max
  set offset [cb_group_offset $pins $mean_arrival]
  if {$offset > -$trigger} {
    continue
  }
  set gate [$block findInst $gate_name]
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [cb_timing_pin $iterm]
    }
  }
  # The delay cell stands at the centre of the gate's loads, so that the gate
  # keeps driving the long wire and the weak delay cell drives a short one:
  # placed at the gate in run n5b, a clkdlybuf4s25_1 drove the gate's 92 fF
  # net with a 1.45 ns slew and came 1.5 ns late, since the trial here times
  # the new nets without wires, and hold then missed by 0.86 ns at ss.
  set x 0
  set y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  $gate_net setDoNotTouch 0
  incr delayed
  cb_insert_buffer [lindex $delay_cells 0] $loads \
    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] clkdelay_port clknet_delay_port
  set buffer [[cb_driver [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] getInst]
  # Try each cell and keep the one that centres the group best
  set best ""
  foreach cell $delay_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    sta::worst_slack_cmd max
    set trial [cb_group_offset $pins $mean_arrival]
    if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
      set best [list $cell $trial]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  cb_after_change
  cb_keep $buffer
  cb_keep_net $gate_net
  dict set clock_changed [$gate_net getName] 1
  dict set clock_changed [[[$buffer findITerm X] getNet] getName] 1
  set line [format "%s: %d port registers from %+.3f to %+.3f ns of the mean with %s" $gate_name [llength $pins] \
    $offset [lindex $best 1] [regsub {sky130_fd_sc_hd__} [lindex $best 0] {}]]
  lappend balance_log $line
  puts "clock_balance: $line"
}
puts "clock_balance: $delayed early branches delayed"

# Bring the late branches forward (before routing, where the caller sets
# ::cb_move_late)
# The tree builder balances each gate's clock pin with its branch, and the
# branch sizing after the tree (flow/clock_resize.tcl) leaves some gated
# port registers late: on the placement of run n10, the dequeue stage's
# request and response registers came 0.42 to 0.45 ns after the mean at ss
# on the estimate. A gate whose port registers come on average more than
# 0.6 of the limit late moves its clock pin up the tree, by up to three
# clock buffers, to the net whose arrival brings the group's mean nearest
# the overall mean, if that is nearer by 0.1 ns. Only clock buffers are
# passed, so the edge keeps its sense; the nets above keep their other
# loads.
set advanced 0
if {[info exists ::cb_move_late]} {
  dict for {gate_name pins} $groups {
    sta::worst_slack_cmd max
    set offset [cb_group_offset $pins $mean_arrival]
    if {$offset < $trigger} {
      continue
    }
    set gate [$block findInst $gate_name]
    set clock_iterm [$gate findITerm CLK]
    set before [cb_late_arrival [cb_timing_pin $clock_iterm]]
    set target [expr {$before - $offset}]
    set net [$clock_iterm getNet]
    set best ""
    set best_error [expr {abs($before - $target) - 0.1}]
    for {set level 0} {$level < 3} {incr level} {
      set driver [cb_driver $net]
      if {$driver eq "NULL" || ![regexp {__clkbuf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set arrival [cb_late_arrival [cb_timing_pin $input]]
      if {abs($arrival - $target) < $best_error} {
        set best [list [$input getNet] $arrival [expr {$level + 1}]]
        set best_error [expr {abs($arrival - $target)}]
      }
      set net [$input getNet]
    }
    if {$best eq ""} {
      puts [format "clock_balance: %s: %d port registers %+.3f ns of the mean, no net above brings them nearer" \
        $gate_name [llength $pins] $offset]
      continue
    }
    set old_net [$clock_iterm getNet]
    $old_net setDoNotTouch 0
    [lindex $best 0] setDoNotTouch 0
    $clock_iterm disconnect
    $clock_iterm connect [lindex $best 0]
    cb_after_change
    incr advanced
    dict set clock_changed [$old_net getName] 1
    dict set clock_changed [[lindex $best 0] getName] 1
    sta::worst_slack_cmd max
    set line [format "%s: %d port registers from %+.3f to %+.3f ns of the mean, clock pin moved up %d buffers to %s" \
      $gate_name [llength $pins] $offset [cb_group_offset $pins $mean_arrival] [lindex $best 2] [[lindex $best 0] getName]]
    lappend balance_log $line
    puts "clock_balance: $line"
  }
}
puts "clock_balance: $advanced late branches advanced"

# Split slow leaves
# A leaf whose register clock pins are over ECO_CLOCK_SLEW_NS at ss is
# split in two along the longer side of its sinks' spread: a copy of its
# buffer, fed from the same net, takes the far half, and each buffer moves to
# the centre of its half. Unlike a buffer in front of the sinks, a copy adds
# no level, so the leaf's delay falls instead of rising, and no later pass
# stacks one buffer on another. On run n6 two passes of clkbuf_8 in front of
# the sinks left chains of a clkbuf_8 with one load driving another with 13
# sinks over about 130 x 130 um, 200 ps at tt after routing. A leaf driven
# by anything but a clock buffer, or with fewer than four sinks, gets a
# clkbuf_16 in front of the sinks within 60 um of its slowest pin (the
# delay chains that the tree builder ends at a lone far register).
proc cb_pin_slew {pin} {
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
  }
  return $slew
}
proc cb_unique_name {prefix kind} {
  set block [ord::get_db_block]
  while 1 {
    incr ::cb_name_index
    set name $prefix$::cb_name_index
    if {($kind eq "inst" && [$block findInst $name] eq "NULL") || ($kind eq "net" && [$block findNet $name] eq "NULL")} {
      return $name
    }
  }
}
set ::cb_name_index 0
set split 0
set near 0
set done_nets {}
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::worst_slack_cmd max
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set slew [cb_pin_slew $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || $slew <= $::env(ECO_CLOCK_SLEW_NS)} {
      continue
    }
    set net [$iterm getNet]
    set id [$net getId]
    if {![dict exists $slow_nets $id] || [lindex [dict get $slow_nets $id] 0] < $slew} {
      dict set slow_nets $id [list $slew $iterm $net]
    }
  }
  if {[dict size $slow_nets] == 0} {
    break
  }
  set worst [lsort -real -decreasing -index 0 [dict values $slow_nets]]
  puts [format "clock_balance: pass %d, %d slow leaves, the slowest %.3f ns at ss" $pass [llength $worst] [lindex $worst 0 0]]
  set changed 0
  foreach entry $worst {
    lassign $entry slew iterm net
    if {[dict exists $done_nets [$net getId]]} {
      continue
    }
    set driver [cb_driver $net]
    set sinks {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks $load
      }
    }
    set driver_inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$driver_inst ne "" && [regexp {__clkbuf_[0-9]+$} [[$driver_inst getMaster] getName]] && [llength $sinks] >= 4} {
      # Halve the sinks along the longer side of their spread
      set xs {}
      set ys {}
      foreach load $sinks {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set sorted_x [lsort -integer $xs]
      set sorted_y [lsort -integer $ys]
      set axis [expr {[lindex $sorted_x end] - [lindex $sorted_x 0] >= [lindex $sorted_y end] - [lindex $sorted_y 0] ? 1 : 2}]
      set order {}
      foreach load $sinks {
        lappend order [list $load {*}[lrange [$load getAvgXY] 1 2]]
      }
      set order [lsort -integer -index $axis $order]
      set half [expr {[llength $order] / 2}]
      set near_half [lrange $order 0 [expr {$half - 1}]]
      set far_half [lrange $order $half end]
      set input NULL
      foreach other [$driver_inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
          set input $other
        }
      }
      if {$input eq "NULL"} {
        error "clock_balance: [$driver_inst getName] has no input net"
      }
      set copy [odb::dbInst_create $block [$driver_inst getMaster] [cb_unique_name clkbuf_split inst]]
      set new_net [odb::dbNet_create $block [cb_unique_name clknet_split net]]
      $new_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
      foreach entry $far_half {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $new_net
      }
      foreach {inst group} [list $driver_inst $near_half $copy $far_half] {
        set x_sum 0
        set y_sum 0
        foreach entry $group {
          incr x_sum [lindex $entry 1]
          incr y_sum [lindex $entry 2]
        }
        $inst setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $inst setPlacementStatus PLACED
      }
      # The estimate is renewed once a pass, the leaves being apart
      set changed 1
      dict set clock_changed [$net getName] 1
      dict set clock_changed [$new_net getName] 1
      dict set clock_changed [[$input getNet] getName] 1
      incr split
      set line [format "pass %d, %s: %d sinks split %d + %d by a copy of %s (%.3f ns at ss)" $pass [$net getName] \
        [llength $sinks] [llength $near_half] [llength $far_half] [$driver_inst getName] $slew]
    } else {
      # A buffer in front of the sinks near the slowest pin, once a leaf
      dict set done_nets [$net getId] 1
      lassign [$iterm getAvgXY] found x0 y0
      set loads {}
      set x_sum 0
      set y_sum 0
      foreach load $sinks {
        lassign [$load getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) <= 60 * $dbu} {
          lappend loads [cb_timing_pin $load]
          incr x_sum $x
          incr y_sum $y
        }
      }
      set count [llength $loads]
      $net setDoNotTouch 0
      if {$changed} {
        cb_after_change
        set changed 0
      }
      cb_insert_buffer sky130_fd_sc_hd__clkbuf_16 $loads \
        [list [expr {$x_sum / double($count * $dbu)}] [expr {$y_sum / double($count * $dbu)}]] clkbuf_slew clknet_slew
      set buffer [[cb_driver [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] getInst]
      cb_keep $buffer
      cb_keep_net $net
      dict set done_nets [[[$buffer findITerm X] getNet] getId] 1
      dict set clock_changed [$net getName] 1
      dict set clock_changed [[[$buffer findITerm X] getNet] getName] 1
      incr near
      set line [format "pass %d, %s: %d sinks near %s (%.3f ns at ss) buffered" $pass [$net getName] $count \
        [[$iterm getInst] getName] $slew]
    }
    lappend balance_log $line
    puts "clock_balance: $line"
  }
  if {$changed} {
    cb_after_change
  }
}
# The copies take the supplies of the cells that they copy
# global_connect leaves the placement estimate out of step with the
# database (EST-0104 at the next insertion), so it is renewed after it.
if {$split > 0} {
  global_connect
  cb_after_change
}
sta::worst_slack_cmd max
set left 0
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [cb_pin_slew $pin] > $::env(ECO_CLOCK_SLEW_NS)} {
    incr left
  }
}
puts "clock_balance: $split slow leaves split, $near buffered, $left register clock pins still over $::env(ECO_CLOCK_SLEW_NS) ns"

# Useful skew at SRAM ports
proc cb_path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set skewed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name [$macro getName]
  foreach {clock inputs outputs} {
    clk1 {addr1* csb1} {dout1*}
    clk0 {addr0* csb0 web0 din0* wmask0*} {dout0*}
  } {
    set input_pins [get_pins -quiet [lmap pattern $inputs {string cat $name / $pattern}]]
    set output_pins [get_pins -quiet [lmap pattern $outputs {string cat $name / $pattern}]]
    set clock_iterm [$macro findITerm $clock]
    if {[llength $input_pins] == 0 || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    sta::worst_slack_cmd max
    set setup_in [cb_path_slack -to $input_pins -path_delay max]
    if {$setup_in eq "" || $setup_in >= 0} {
      continue
    }
    set hold_in [cb_path_slack -to $input_pins -path_delay min]
    set setup_out [cb_path_slack -from $output_pins -path_delay max]
    if {$setup_out eq ""} {
      set setup_out 1e9
    }
    set room [expr {min($setup_out, $hold_in) - 0.3}]
    set want [expr {min(-$setup_in + 0.1, $room)}]
    if {$want < 0.1} {
      puts [format "clock_balance: %s/%s misses setup by %.3f ns, no room (read data %.3f, hold %.3f)" \
        $name $clock $setup_in $setup_out $hold_in]
      continue
    }
    set clock_pin [cb_timing_pin $clock_iterm]
    set before [cb_late_arrival $clock_pin]
    set net [$clock_iterm getNet]
    lassign [$clock_iterm getAvgXY] found x y
    $net setDoNotTouch 0
    cb_insert_buffer [lindex $delay_cells 0] [list $clock_pin] \
      [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] clkdelay_sram clknet_delay_sram
    set buffer [[cb_driver [$clock_iterm getNet]] getInst]
    set best ""
    foreach cell $delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      sta::worst_slack_cmd max
      set shift [expr {[cb_late_arrival $clock_pin] - $before}]
      if {$shift <= $room && ($best eq "" || abs($shift - $want) < abs([lindex $best 1] - $want))} {
        set best [list $cell $shift]
      }
    }
    if {$best eq ""} {
      # Even the fastest cell moves the clock too far: take it out again
      set new_net [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      cb_after_change
      cb_keep_net $net
      puts [format "clock_balance: %s/%s misses setup by %.3f ns, no delay cell within %.3f ns" $name $clock $setup_in $room]
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    cb_after_change
    cb_keep $buffer
    cb_keep_net $net
    dict set clock_changed [$net getName] 1
    dict set clock_changed [[[$buffer findITerm X] getNet] getName] 1
    incr skewed
    sta::worst_slack_cmd max
    set line [format "%s/%s: inputs %.3f ns, read data %.3f ns, input hold %.3f ns; clock %+.3f ns later with %s, inputs now %.3f ns" \
      $name $clock $setup_in $setup_out $hold_in [lindex $best 1] [regsub {sky130_fd_sc_hd__} [lindex $best 0] {}] \
      [cb_path_slack -to $input_pins -path_delay max]]
    lappend balance_log $line
    puts "clock_balance: $line"
  }
}
puts "clock_balance: $skewed SRAM port clocks delayed"
