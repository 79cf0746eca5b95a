# Clock tree report

# Late and early arrival of a rising clock edge at a pin, in ns
# Late is the largest arrival over the corners loaded (the slow one), early
# the smallest (the fast one).
proc clock_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $clock *" " [$path tag] "]} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Print one group of clock pins
proc clock_group {clock label pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock max]
    if {$time ne ""} {
      lappend late $time
      lappend early [clock_arrival $pin $clock min]
    }
  }
  if {[llength $late] == 0} {
    puts [format "clock_report: %-8s %-22s no pins" $clock $label]
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set line [format "clock_report: %-8s %-22s %6d pins  late %6.3f .. %6.3f mean %6.3f skew %6.3f  early %6.3f .. %6.3f" \
    $clock $label [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  puts $line
  return $mean
}

# Registers and macros by master name
proc is_register {inst} {
  return [regexp {__(s|e|se)?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

# Clock pins of the registers that a net reaches through logic
# The walk stops at registers and macros, and after a few levels of logic,
# which is deeper than any port or SRAM read path of the design.
proc registers_reached {nets} {
  set found {}
  set seen {}
  set level 0
  while {[llength $nets] > 0 && $level < 12} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          foreach clock_iterm [$inst getITerms] {
            if {[[$clock_iterm getMTerm] getSigType] eq "CLOCK" || [[$clock_iterm getMTerm] getName] eq "CLK"} {
              dict set found [$inst getName] [get_pins [$inst getName]/[[$clock_iterm getMTerm] getName]]
            }
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
    incr level
  }
  return [dict values $found]
}

# Clock pins of the registers that drive a net through logic
proc registers_driving {nets} {
  set found {}
  set seen {}
  set level 0
  while {[llength $nets] > 0 && $level < 12} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] [get_pins [$inst getName]/CLK]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
    incr level
  }
  return [dict values $found]
}

# Find the groups
set block [ord::get_db_block]
set macro_clock_pins {}
set macro_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match clk* $name]} {
      lappend macro_clock_pins [get_pins [$inst getName]/$name]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend macro_outputs [$iterm getNet]
    }
  }
}
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  # Skip clocks, resets and scan controls, which reach every register
  if {[[$bterm getNet] getSigType] ne "SIGNAL"
      || [regexp {^(core_clk|hclk|core_rst_n|hresetn|scan_en|scan_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } else {
    lappend output_nets [$bterm getNet]
  }
}
set capture_pins [registers_reached $macro_outputs]
set input_pins [registers_reached $input_nets]
set output_pins [registers_driving $output_nets]
set register_pins [all_registers -clock_pins]

# Report each clock
# Update timing first, since the arrivals are read from the timing graph.
report_worst_slack -max -digits 3
foreach clock {core_clk hclk} {
  clock_group $clock "all registers" $register_pins
  set macro_mean [clock_group $clock "SRAM clock pins" $macro_clock_pins]
  set capture_mean [clock_group $clock "SRAM read capture" $capture_pins]
  clock_group $clock "input port registers" $input_pins
  clock_group $clock "output port registers" $output_pins
  if {$macro_mean ne "" && $capture_mean ne ""} {
    puts [format "clock_report: %-8s SRAM clock pins lead their capture flops by %.3f ns (late)" \
      $clock [expr {$capture_mean - $macro_mean}]]
  }
}
