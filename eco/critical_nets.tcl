# Slew and capacitance repair of the setup-critical routed nets
# (sourced by eco_round.tcl where the caller sets ECO_CRITICAL_NS)
#
# The flow repairs slew and capacitance on the global-route estimate, and
# its setup repair there may take out a buffer that a long net needs; the
# routed net can then be far longer than that estimate. This repair takes
# only the nets that matter to setup: a signal net with a pin over its slew
# or capacitance limit on the extracted parasitics, whose driver's worst
# setup slack at the round's period is under ECO_CRITICAL_NS. Clock nets
# are the tree's, which the round keeps, and are only counted. A repair of
# every net over a limit is not used here: its long-wire repeaters bring new
# routes across the crowded channels (runs/closure_eco.rst).
#
# Inputs: block and clock_nets (eco_round.tcl); the round's parasitics and
# constraints, with the scan controls held by the caller. Outputs:
# critical_log, the lines for the round's record, and critical_loads, the
# nets given lumped loads, which the round sets back to zero before it
# writes its constraints.

set critical_ns $::env(ECO_CRITICAL_NS)
set critical_log {}

# Pins over their slew or capacitance limit, read off the checker's report
# A line that ends in VIOLATED and does not parse stops the round.
proc cn_violations {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $report \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+([-0-9.e]+) \(VIOLATED\)$} [string trim $line] - pin slack]} {
      error "critical_nets: cannot read the line '$line'"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The database net of a pin or port name
proc cn_net {block name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  error "critical_nets: no pin or port $name"
}

# Worst setup slack through a net: at its driver, a cell's output or an
# input port
proc cn_driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin slack_max]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [get_property [get_ports [$bterm getName]] slack_max]
    }
  }
  return ""
}

# The setup-critical nets over a limit
proc cn_critical {block clock_nets critical_ns} {
  set critical {}
  set clock_count 0
  set relaxed 0
  foreach name [cn_violations] {
    set net [cn_net $block $name]
    if {$net eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $clock_nets $net_name]} {
      incr clock_count
      continue
    }
    if {[dict exists $critical $net_name]} {
      continue
    }
    set slack [cn_driver_slack $net]
    if {$slack eq ""} {
      error "critical_nets: net $net_name has no driver"
    }
    # No setup path runs through a net held constant or left untimed
    if {![string is double -strict $slack] || $slack > 1e20} {
      incr relaxed
      continue
    }
    if {$slack < $critical_ns} {
      dict set critical $net_name [list $net $slack]
    } else {
      incr relaxed
    }
  }
  return [list $critical $clock_count $relaxed]
}

sta::worst_slack_cmd max
lassign [cn_critical $block $clock_nets $critical_ns] critical clock_count relaxed
set line [format "%d setup-critical nets (driver slack under %.3f ns) over a slew or capacitance limit, %d other nets over (slack above or untimed), %d clock-net pins over (left to the tree)" \
  [dict size $critical] $critical_ns $relaxed $clock_count]
lappend critical_log $line
puts "critical_nets: $line"
dict for {name entry} $critical {
  set line [format "  %s, driver slack %.3f ns" $name [lindex $entry 1]]
  lappend critical_log $line
  puts "critical_nets: $line"
}

# Buffer each critical net at its driver
# repair_design judges a net by its own Steiner estimate, not by its routed
# length, so each critical net driven by a cell gets a buffer beside its
# driver that takes over all its loads, and the driver keeps a short stub.
# The new nets have no extracted wires until the route after the round: the
# buffer's net is given the old net's extracted wire capacitance at ss as a
# lumped load, and the stub 2 fF, so that the cell chosen and the repairs
# after it see the load (a lumped load has no resistance: a net whose slew
# comes from the wire's resistance is not mended by this, and shows so after
# the route). The buffer is the cell from a short list that gives the best
# setup slack at the driver with no load pin over 0.9 of the 0.75 ns slew
# limit, or the best slack if none is under it.
# Nets driven by a port are left, and listed. So are nets with an SRAM pin:
# a buffer at the driver may lie on the far side of the macro from the pin,
# and the new net would then be routed over the macro.
set critical_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
                    sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set critical_loads {}
set buffered 0
set dbu [$block getDbUnitsPerMicron]

proc cn_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cn_load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [cn_pin $iterm]
      foreach edge {rise fall} {
        set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
      }
    }
  }
  return $slew
}

dict for {name entry} $critical {
  set net [lindex $entry 0]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    set line "  $name is driven by a port, left"
    lappend critical_log $line
    puts "critical_nets: $line"
    continue
  }
  # A net with an SRAM pin is left (see above)
  set macro_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$macro_pin ne ""} {
    set line [format "  %s goes to the SRAM pin %s, left (driver slack %.3f ns)" $name $macro_pin [lindex $entry 1]]
    lappend critical_log $line
    puts "critical_nets: $line"
    continue
  }
  set driver_pin [cn_pin $driver]
  set sta_net [get_nets -of_objects $driver_pin]
  # with_output_to_variable runs its body in its own scope
  set ::cn_net_name [get_full_name $sta_net]
  with_output_to_variable report { report_net -corner slow -digits 5 $::cn_net_name }
  if {![regexp {Wire capacitance:\s+([0-9.]+(?:e[-+]?[0-9]+)?)} $report - wire_cap]} {
    error "critical_nets: no wire capacitance for $name in:\n$report"
  }
  sta::worst_slack_cmd max
  set slack_before [get_property $driver_pin slack_max]
  set slew_before [cn_load_slew $net]
  lassign [$driver getAvgXY] found x y
  $net setDoNotTouch 0
  insert_buffer -net $sta_net -buffer_cell [lindex $critical_cells 0] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name critical_buf -net_name critical_net
  # The driver's net now holds the stub to the buffer
  set stub [$driver getNet]
  set buffer ""
  foreach iterm [$stub getITerms] {
    if {[$iterm isInputSignal] && [string match critical_buf* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "critical_nets: no buffer found after $name's driver"
  }
  set out [[$buffer getFirstOutput] getNet]
  set out_net [get_nets -of_objects [cn_pin [$buffer getFirstOutput]]]
  set stub_net [get_nets -of_objects $driver_pin]
  set_load $wire_cap $out_net
  set_load 0.002 $stub_net
  lappend critical_loads $out_net $stub_net
  set best ""
  foreach cell $critical_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    sta::worst_slack_cmd max
    set slack [get_property $driver_pin slack_max]
    set slew [cn_load_slew $out]
    set fits [expr {$slew <= 0.9 * 0.75}]
    if {$best eq "" || ($fits && ![lindex $best 3]) || ($fits == [lindex $best 3] && $slack > [lindex $best 1] + 0.005)} {
      set best [list $cell $slack $slew $fits]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  incr buffered
  set line [format "  %s: %s after its driver (%.1f fF of wire): driver slack %.3f to %.3f ns, load slew %.3f to %.3f ns" \
    $name [regsub {sky130_fd_sc_hd__} [lindex $best 0] {}] [expr {$wire_cap * 1000}] $slack_before [lindex $best 1] \
    $slew_before [lindex $best 2]]
  lappend critical_log $line
  puts "critical_nets: $line"
}

# Setup-critical nets still over a limit, on the lumped loads of the new
# nets
sta::worst_slack_cmd max
lassign [cn_critical $block $clock_nets $critical_ns] left clock_count relaxed
set line [format "%d nets buffered; after it %d setup-critical nets over a limit on the round's estimate%s" $buffered [dict size $left] \
  [expr {[dict size $left] ? ": [join [dict keys $left] {, }]" : ""}]]
lappend critical_log $line
puts "critical_nets: $line"
