# Clock tree touch-up after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] {sta::find_scene $scene}]

# Late arrival of a rising clock edge at a pin over every corner, in ns
# Timing is brought up to date first, since the arrivals come from the graph.
proc late_arrival {pin} {
  sta::worst_slack_cmd max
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

# The timing graph's pin of a database pin
proc timing_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_pin_slew {pin scenes} {
  set slew 0.0
  foreach edge {rise fall} {
    set text [[lindex [$pin vertices] 0] slew_scenes_string $edge $scenes max false 6]
    set slew [expr {max($slew, [sta::time_ui_sta $text] * 1e9)}]
  }
  return $slew
}

# Give far register and clock gate pins a local buffer
# A few tree leaves reach registers placed apart from the rest (capture
# flip-flops in the south outer channel, 1.8 mm from their leaf buffer). The
# sinks within 150 um of such a pin get a buffer at their centre. 0.22 ns
# at the slow corner stands for the 150 ps limit at the typical one, which
# the flow does not load (the ratio was 0.66 on the d1 tree).
report_worst_slack -max -digits 3
set far_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] && [clock_pin_slew $pin $scenes] > 0.22} {
    lappend far_pins $iterm
  }
}
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    if {[clock_pin_slew [timing_pin $iterm] $scenes] > 0.22} {
      lappend far_pins $iterm
    }
  }
}
set buffered {}
foreach iterm $far_pins {
  if {[dict exists $buffered [$iterm getId]]} {
    continue
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x0 y0
  set loads {}
  set x_sum 0
  set y_sum 0
  foreach load [$net getITerms] {
    lassign [$load getAvgXY] found x y
    if {[$load isInputSignal] && abs($x - $x0) + abs($y - $y0) <= 150 * $dbu} {
      lappend loads [timing_pin $load]
      dict set buffered [$load getId] 1
      incr x_sum $x
      incr y_sum $y
    }
  }
  set count [llength $loads]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $loads \
    -location [list [expr {$x_sum / double($count * $dbu)}] [expr {$y_sum / double($count * $dbu)}]] \
    -buffer_name clkbuf_near -net_name clknet_near
  puts "post_cts_clock: buffered $count sinks of [$net getName] near [[$iterm getInst] getName]"
}
estimate_parasitics -placement

# Clock pins of the flip-flops that capture one SRAM read port
proc capture_pins {macro port} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match "dout${port}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set found {}
  set seen {}
  for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [regexp {df} [[$inst getMaster] getName]]} {
          dict set found [$inst getName] [timing_pin $clock]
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
  }
  return [dict values $found]
}

# Bring each SRAM read clock to its capture flip-flops
# The tree builder pads the SRAM clock pins with chains of delay buffers
# whose estimate missed by up to 0.6 ns. A pin that is late moves up its own
# chain, and one that is early gets buffers beside it, until it lies within
# 0.1 ns of the capture flip-flops' mean at the slow corner. Read data
# leaves at the falling edge, so this centres the half-period read.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach port {0 1} {
    set captures [capture_pins $macro $port]
    if {[llength $captures] == 0} {
      continue
    }
    set pin_iterm [$macro findITerm clk$port]
    set pin [timing_pin $pin_iterm]
    set target [expr {[tcl::mathop::+ {*}[lmap capture $captures {late_arrival $capture}]] / [llength $captures]}]
    set before [late_arrival $pin]

    # Move a late pin up its own chain
    if {$before - $target > 0.1} {
      set chain {}
      set net [$pin_iterm getNet]
      while {[input_count $net] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set input [[$driver getInst] findITerm A]
        lappend chain [list [$driver getInst] [$input getNet] [late_arrival [timing_pin $input]]]
        set net [$input getNet]
      }
      set best ""
      set best_error [expr {$before - $target}]
      foreach stage $chain {
        set error [expr {abs([lindex $stage 2] - $target)}]
        if {$error < $best_error} {
          set best $stage
          set best_error $error
        }
      }
      if {$best ne ""} {
        $pin_iterm disconnect
        $pin_iterm connect [lindex $best 1]
        foreach stage $chain {
          set buffer [lindex $stage 0]
          set output [[$buffer getFirstOutput] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          if {$stage eq $best} {
            break
          }
        }
        estimate_parasitics -placement
      }
    }

    # Delay an early pin with buffers beside it
    lassign [$pin_iterm getAvgXY] found x y
    for {set added 0} {$added < 8 && [late_arrival $pin] - $target < -0.1} {incr added} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
      estimate_parasitics -placement
    }
    puts [format "post_cts_clock: %s clk%d at %.3f ns, then %.3f, capture flip-flops at %.3f" \
      [$macro getName] $port $before [late_arrival $pin] $target]
  }
}
