# Clock tree report

# Early and late arrival of a rising clock edge at a pin, in ns
# The result is a dict {corner {early late}} for one clock. Late is the
# path's max arrival and early its min, so derates and every loaded corner
# show separately.
proc clock_times {pin clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner name] || $name ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {![dict exists $times $corner]} {
        dict set times $corner [list $time $time]
      }
      lassign [dict get $times $corner] early late
      if {$side eq "min"} {
        set early [expr {min($early, $time)}]
      } else {
        set late [expr {max($late, $time)}]
      }
      dict set times $corner [list $early $late]
    }
    $paths finish
  }
  return $times
}

# Arrivals of every clock pin, each read once
# ::clock_pin_times holds {clock {pin name {corner {early late}}}}, keyed by
# the names that the groups use.
proc read_clock_times {names} {
  global clock_pin_times
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock_report: no pin $name"
    }
    foreach clock {core_clk hclk} {
      set times [clock_times $pin $clock]
      if {[dict size $times] > 0} {
        dict set clock_pin_times $clock $name $times
      }
    }
  }
}

# Late (worst corner), early (best corner) and midpoint by corner of one pin
proc pin_late {clock name} {
  global clock_pin_times
  set late {}
  dict for {corner pair} [dict get $clock_pin_times $clock $name] {
    lappend late [lindex $pair 1]
  }
  return [tcl::mathfunc::max {*}$late]
}

proc pin_early {clock name} {
  global clock_pin_times
  set early {}
  dict for {corner pair} [dict get $clock_pin_times $clock $name] {
    lappend early [lindex $pair 0]
  }
  return [tcl::mathfunc::min {*}$early]
}

# Names of the pins of a group that the clock reaches
proc clocked {clock names} {
  global clock_pin_times
  set found {}
  foreach name $names {
    if {[dict exists $clock_pin_times $clock $name]} {
      lappend found $name
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print one group of clock pins and return its mean late arrival
proc clock_group {clock label names} {
  set names [clocked $clock $names]
  if {[llength $names] == 0} {
    puts [format "clock_report: %-8s %-26s no pins" $clock $label]
    return ""
  }
  set late {}
  set early {}
  foreach name $names {
    lappend late [pin_late $clock $name]
    lappend early [pin_early $clock $name]
  }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  puts [format "clock_report: %-8s %-26s %6d pins  late %6.3f .. %6.3f mean %6.3f skew %6.3f  early %6.3f .. %6.3f" \
    $clock $label [llength $names] $low $high [mean $late] [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  return [mean $late]
}

# Mean of the early-late midpoints at each corner, over a group
proc corner_means {clock names} {
  global clock_pin_times
  set values {}
  foreach name [clocked $clock $names] {
    dict for {corner pair} [dict get $clock_pin_times $clock $name] {
      dict lappend values $corner [mean $pair]
    }
  }
  set means {}
  dict for {corner list} $values {
    dict set means $corner [mean $list]
  }
  return $means
}

# Print how far a group's midpoints lie from the register mean at each corner
proc mean_offsets {clock label names means} {
  global clock_pin_times
  set names [clocked $clock $names]
  if {[llength $names] == 0} {
    return
  }
  set line [format "clock_report: %-8s %-26s off the register mean:" $clock $label]
  dict for {corner center} $means {
    set offsets {}
    foreach name $names {
      if {[dict exists $clock_pin_times $clock $name $corner]} {
        lappend offsets [expr {[mean [dict get $clock_pin_times $clock $name $corner]] - $center}]
      }
    }
    if {[llength $offsets] > 0} {
      append line [format "  %s %+.3f .. %+.3f" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  puts $line
}

# Cell kinds by master name
proc is_register {inst} {
  return [regexp {__(s|e|se)?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {__(clkbuf|buf|clkinv|clkinvlp|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

proc clock_pin_name {inst} {
  return "[$inst getName]/CLK"
}

# Register clock pins that a clock net reaches through buffers and inverters
proc registers_clocked {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found [clock_pin_name $inst]
        } elseif {[is_buffer $inst]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Clock pins of the registers that a net reaches through logic
# The walk stops at registers, macros and clock gates, and after a given
# depth of logic.
proc registers_reached {nets depth} {
  set found {}
  set seen {}
  set level 0
  while {[llength $nets] > 0 && $level < $depth} {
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
        if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] [clock_pin_name $inst]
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
proc registers_driving {nets depth} {
  set found {}
  set seen {}
  set level 0
  while {[llength $nets] > 0 && $level < $depth} {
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
        dict set found [$inst getName] [clock_pin_name $inst]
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

# Find the registers, clock gates and macros
puts "clock_report: finding the clock pins"
set block [ord::get_db_block]
set register_pins {}
set gate_pins {}
set gates {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[is_register $inst]} {
    lappend register_pins [clock_pin_name $inst]
  } elseif {[is_clock_gate $inst]} {
    lappend gates $inst
    lappend gate_pins [$inst getName]/CLK
  }
}

# Split the registers into gated branches and free ones
set gated_pins {}
set branches {}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set pins [registers_clocked [$output getNet]]
  dict set branches [$gate getName] $pins
  lappend gated_pins {*}$pins
}
set gated_set {}
foreach name $gated_pins {
  dict set gated_set $name 1
}
set free_pins {}
foreach name $register_pins {
  if {![dict exists $gated_set $name]} {
    lappend free_pins $name
  }
}

# Find the SRAM clock pins and the flip-flops that capture each read port
set macro_pins {}
set read_ports {}
foreach inst $macros {
  foreach port {0 1} {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[string match "dout${port}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend macro_pins [$inst getName]/clk$port
    if {[llength $outputs] > 0} {
      dict set read_ports "[$inst getName] clk$port" [registers_reached $outputs 6]
    }
  }
}

# Find the port registers
# Clocks, resets and scan controls are left out, since they reach every
# register.
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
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
set input_pins [registers_reached $input_nets 12]
set output_pins [registers_driving $output_nets 12]

# Read the arrivals
# Update timing first, since the arrivals are read from the timing graph.
report_worst_slack -max -digits 3
puts "clock_report: reading arrivals at [llength $register_pins] registers, [llength $gate_pins] clock gates and [llength $macro_pins] SRAM clock pins"
set ::clock_pin_times {}
set clock_pin_names [concat $register_pins $gate_pins $macro_pins]
read_clock_times $clock_pin_names

# Report each clock by group
foreach clock {core_clk hclk} {
  clock_group $clock "all registers" $register_pins
  clock_group $clock "free registers" $free_pins
  clock_group $clock "gated registers" $gated_pins
  clock_group $clock "clock gate CLK pins" $gate_pins

  # Mean of each gated branch
  set branch_means {}
  dict for {gate pins} $branches {
    set pins [clocked $clock $pins]
    if {[llength $pins] > 0} {
      set late {}
      foreach name $pins {
        lappend late [pin_late $clock $name]
      }
      lappend branch_means [list [mean $late] $gate]
    }
  }
  if {[llength $branch_means] > 0} {
    set branch_means [lsort -real -index 0 $branch_means]
    lassign [lindex $branch_means 0] low low_gate
    lassign [lindex $branch_means end] high high_gate
    puts [format "clock_report: %-8s %-26s %6d gates late %6.3f .. %6.3f spread %6.3f  earliest %s, latest %s" \
      $clock "gated branch means" [llength $branch_means] $low $high [expr {$high - $low}] $low_gate $high_gate]
  }

  # Port registers against the mean of all registers
  set means [corner_means $clock $register_pins]
  if {[dict size $means] > 0} {
    set line [format "clock_report: %-8s %-26s" $clock "register mean (midpoint)"]
    dict for {corner center} $means {
      append line [format "  %s %.3f" $corner $center]
    }
    puts $line
  }
  clock_group $clock "input port registers" $input_pins
  mean_offsets $clock "input port registers" $input_pins $means
  clock_group $clock "output port registers" $output_pins
  mean_offsets $clock "output port registers" $output_pins $means

  # SRAM clock pins against the flip-flops that capture their read data
  clock_group $clock "SRAM clock pins" $macro_pins
  set capture_all {}
  dict for {read_port pins} $read_ports {
    lassign $read_port inst pin
    if {[llength [clocked $clock [list $inst/$pin]]] == 0 || [llength [clocked $clock $pins]] == 0} {
      continue
    }
    lappend capture_all {*}$pins
    set clock_late [pin_late $clock $inst/$pin]
    set late {}
    foreach name [clocked $clock $pins] {
      lappend late [pin_late $clock $name]
    }
    puts [format "clock_report: %-8s %-26s %6d flops late %6.3f .. %6.3f mean %6.3f, %s at %6.3f, capture %+.3f" \
      $clock "read capture $pin" [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [mean $late] $inst $clock_late [expr {[mean $late] - $clock_late}]]
  }
  clock_group $clock "SRAM read capture" $capture_all
}

# Report the clock pin slew at each corner
# The largest of rise and fall at every register, clock gate and SRAM
# clock pin, with the number of pins above 150 ps.
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name $clock_pin_names {
    set pin [get_pins $name]
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 6]] * 1e12)}]
      }
    }
    if {$slew > 150.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock_report: clock pin slew at %-8s worst %5.0f ps at %s, %d of %d pins above 150 ps" \
    $corner $worst $worst_pin $over [llength $clock_pin_names]]
}
