# Capture clocks of registers near a setup miss, moved later where their
# own paths allow it (sourced by eco_round.tcl where the caller sets
# ECO_CAPTURE_CLOCKS, after the slew repair and with the scan controls
# held)
#
# The flow's tree steps take clocks earlier for the skew of port registers
# (flow/clock_heads.tcl, eco/clock_balance.tcl), and registers whose own
# paths out have slack to spare can then miss setup at their inputs.
#
# The round's timing reads changed nets on estimates and its extraction is
# not sign-off's, so a register is taken as near a miss when its setup slack
# on the round's estimate is under ECO_CAPTURE_MARGIN_NS. Each clock net
# with such registers gets one delay cell before their clock pins, at the
# centre of those pins, the cell from a short list that gives them the best
# setup slack while
#  - the paths out of them keep ECO_CAPTURE_OUT_NS of setup slack,
#  - their inputs keep ECO_CAPTURE_HOLD_NS of hold slack, or what they had
#    if that was less (hold repair then adds no delay where setup would miss
#    by it, since it keeps setup slack),
#  - a register on a port path stays within ECO_PORT_SKEW_NS less 0.1 ns of
#    the mean clock arrival of core_clk's registers, the window that
#    sign-off holds it to,
#  - the registers' clock pins stay under ECO_CAPTURE_SLEW_NS at ss.
# The cells drive 2 or more, and the new net is timed with a lumped wire
# load, its star length from the cell to the pins on met3, until the next
# extraction. A net where no cell meets all four bounds, or none gains
# 20 ps, is left as it was. Clock gates' enables and SRAM pins are not moved
# here.
#
# Inputs: block, clock_nets and clock_changed (eco_round.tcl), and
# ECO_PORT_PATTERNS; outputs: capture_log, the lines for the round's record,
# and critical_loads, to which the lumped loads are added; the new cells and
# nets are kept from the repairs that follow.

set capture_log {}
set capture_out_ns $::env(ECO_CAPTURE_OUT_NS)
set capture_hold_ns $::env(ECO_CAPTURE_HOLD_NS)
set capture_port_ns [expr {$::env(ECO_PORT_SKEW_NS) - 0.1}]
set capture_margin_ns $::env(ECO_CAPTURE_MARGIN_NS)
set capture_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
                   sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
set capture_slew_ns $::env(ECO_CAPTURE_SLEW_NS)
set dbu [$block getDbUnitsPerMicron]

proc cc_late_arrival {pin} {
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

proc cc_is_register {inst} {
  return [regexp {__(s?df|sedf)} [[$inst getMaster] getName]]
}

# Worst slack of the paths to or from pins, or a large number with none
proc cc_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Registers on port paths: a walk through the logic from each core_clk port
# to the first registers, as in eco/clock_balance.tcl
set cc_port_registers {}
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $::env(ECO_PORT_PATTERNS) {
    if {[string match $pattern [$bterm getName]]} {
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
        if {[cc_is_register $inst]} {
          dict set cc_port_registers [$inst getName] 1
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

# Mean clock arrival over core_clk's registers
sta::worst_slack_cmd max
set cc_sum 0.0
set cc_count 0
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set time [cc_late_arrival $pin]
  if {$time ne ""} {
    set cc_sum [expr {$cc_sum + $time}]
    incr cc_count
  }
}
set cc_mean [expr {$cc_sum / $cc_count}]
puts [format "capture_clocks: %d registers on port paths, mean clock arrival %.3f ns" [dict size $cc_port_registers] $cc_mean]

# Registers near a setup miss, by the clock net at their clock pin
set cc_groups {}
set cc_other 0
foreach path [find_timing_paths -path_delay max -slack_max $capture_margin_ns -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $endpoint]
  if {$iterm eq "NULL"} {
    incr cc_other
    continue
  }
  set inst [$iterm getInst]
  set clock_iterm [$inst findITerm CLK]
  if {![cc_is_register $inst] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    incr cc_other
    continue
  }
  dict set cc_groups [[$clock_iterm getNet] getName] [$inst getName] 1
}
puts [format "capture_clocks: %d clock nets with registers under %.3f ns of setup slack, %d other endpoints under it" \
  [dict size $cc_groups] $capture_margin_ns $cc_other]

set moved 0
dict for {net_name members} $cc_groups {
  set net [$block findNet $net_name]
  set names [dict keys $members]
  set clock_pins [lmap name $names {get_pins $name/CLK}]
  set data_pins {}
  set ports {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend data_pins [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
    if {[dict exists $cc_port_registers $name]} {
      lappend ports $name
    }
  }
  sta::worst_slack_cmd max
  set setup_before [cc_slack -to $data_pins -path_delay max]
  set out_before [cc_slack -from $clock_pins -path_delay max]
  set hold_before [cc_slack -to $data_pins -path_delay min]
  # Endpoints other than the registers' data pins (a clock gate's enable
  # behind the clock pin, say) bring a register into the list whose own
  # inputs are not near a miss: it is left
  if {$setup_before >= $capture_margin_ns} {
    set line [format "%s: %d registers at %.3f ns of setup on their inputs, not near a miss, left" \
      $net_name [llength $names] $setup_before]
    lappend capture_log $line
    puts "capture_clocks: $line"
    continue
  }

  # The cell at the centre of the group's clock pins
  set x 0
  set y 0
  foreach pin $clock_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [expr {double($x) / [llength $clock_pins] / $dbu}] [expr {double($y) / [llength $clock_pins] / $dbu}]]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell [lindex $capture_cells 0] -load_pins $clock_pins -location $location \
    -buffer_name clkdelay_capture -net_name clknet_delay_capture
  set new_net [[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet]
  set buffer [[$new_net getFirstOutput] getInst]
  # Lumped wire load: the half-perimeter of the pins and the cell, a tenth
  # more for each pin after the third (a Steiner tree's usual excess), at
  # met3's 0.215 fF/um (the platform's setRC.tcl; pF/um here)
  set xs [list [lindex $location 0]]
  set ys [list [lindex $location 1]]
  foreach pin $clock_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    lappend xs [expr {$pin_x / double($dbu)}]
    lappend ys [expr {$pin_y / double($dbu)}]
  }
  set wire_um [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                       - [tcl::mathfunc::min {*}$ys]) * (1.0 + 0.1 * max(0, [llength $clock_pins] - 3))}]
  set sta_new_net [get_nets -of_objects [lindex $clock_pins 0]]
  set_load [expr {$wire_um * 2.15e-4}] $sta_new_net

  # Try each cell
  set best ""
  set tried {}
  foreach cell $capture_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    sta::worst_slack_cmd max
    set setup [cc_slack -to $data_pins -path_delay max]
    set out [cc_slack -from $clock_pins -path_delay max]
    set hold [cc_slack -to $data_pins -path_delay min]
    set window 0.0
    foreach name $ports {
      set window [expr {max($window, abs([cc_late_arrival [get_pins $name/CLK]] - $cc_mean))}]
    }
    set slew 0.0
    foreach pin $clock_pins {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
      }
    }
    set misses {}
    if {$out < $capture_out_ns} {
      lappend misses out
    }
    if {$hold < min($capture_hold_ns, $hold_before)} {
      lappend misses hold
    }
    if {$window > $capture_port_ns} {
      lappend misses window
    }
    if {$slew > $capture_slew_ns} {
      lappend misses slew
    }
    lappend tried [format "%s setup %.3f out %.3f hold %.3f slew %.3f%s" [regsub {sky130_fd_sc_hd__} $cell {}] \
      $setup $out $hold $slew [expr {[llength $misses] > 0 ? " (over: [join $misses {, }])" : ""}]]
    if {[llength $misses] > 0} {
      continue
    }
    if {$best eq "" || $setup > [lindex $best 1] + 0.005} {
      set best [list $cell $setup $out $hold $window $slew]
    }
  }
  if {$best eq "" || [lindex $best 1] < $setup_before + 0.02} {
    # Take the cell out again
    foreach pin $clock_pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set_load 0 $sta_new_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    $net setDoNotTouch 1
    set line [format "%s: %d registers at %.3f ns of setup (out %.3f, hold %.3f), no cell within the bounds gains 20 ps (%.0f um of wire; %s)" \
      $net_name [llength $names] $setup_before $out_before $hold_before $wire_um [join $tried {; }]]
  } else {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    lappend critical_loads $sta_new_net
    $buffer setDoNotTouch 1
    $new_net setSigType CLOCK
    $new_net setDoNotTouch 1
    $net setDoNotTouch 1
    dict set clock_nets [$new_net getName] $new_net
    dict set clock_changed $net_name 1
    dict set clock_changed [$new_net getName] 1
    incr moved
    set line [format "%s: %d registers (%d on port paths) later by %s: setup %.3f to %.3f ns, paths out %.3f to %.3f, input hold %.3f to %.3f, port window %.3f, clock-pin slew %.3f at ss" \
      $net_name [llength $names] [llength $ports] [regsub {sky130_fd_sc_hd__} [lindex $best 0] {}] \
      $setup_before [lindex $best 1] $out_before [lindex $best 2] $hold_before [lindex $best 3] [lindex $best 4] [lindex $best 5]]
  }
  lappend capture_log $line
  puts "capture_clocks: $line"
}
sta::worst_slack_cmd max
puts "capture_clocks: $moved of [dict size $cc_groups] clock nets' capture registers moved later"
