# Balance the free registers' tree against the gated registers
#
# The tree builder gives the registers behind no clock gate (the free
# registers) a tree of their own below one head buffer, and balances it
# against the gated branches with a chain of delay buffers above that head
# (five clkbuf_16 on core_clk). The branch sizing after the tree
# (clock_resize.tcl) changes the gated branches' delays, and on the
# placement of runs n4 to n10 the free registers then came 0.33 ns after the
# gated ones on the placement's estimate at ss (means 4.845 and 4.510 ns).
# The latest port registers at sign-off, DESC0LO's read capture on run n10
# (0.694 ns after the mean), are free registers.
#
# The head's input moves up its own chain of single-load clock buffers to
# the stage whose arrival brings the free registers' mean nearest the gated
# registers' mean, and the stages below it are taken out, as the SRAM clock
# pins move up their chains in post_cts_clock.tcl. A free tree that comes
# early is left alone: this step only takes delay out.
#
# Inputs: block and the placement's estimate (the caller's). Sourced by
# post_cts.tcl after the branch sizing and before the SRAM clocks are brought
# to their capture flip-flops.

set block [ord::get_db_block]

proc ch_late_arrival {pin} {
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

proc ch_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

proc ch_input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Mean late arrival of a list of pins
proc ch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [ch_late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The cells above a register's clock pin, up to the clock's source, as a
# list of instances from the nearest up; a clock gate ends the walk with
# "gated"
proc ch_ancestors {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
      return gated
    }
    lappend cells $inst
    set input [ch_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  sta::worst_slack_cmd max

  # Sort the clock's register pins into free and gated
  set free_pins {}
  set gated_pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set cells [ch_ancestors $iterm]
    if {$cells eq "gated"} {
      lappend gated_pins $pin
      continue
    }
    lappend free_pins [list $pin $cells]
  }
  if {[llength $free_pins] == 0 || [llength $gated_pins] == 0} {
    puts "clock_heads: $clock_name has [llength $free_pins] free and [llength $gated_pins] gated register pins, left alone"
    continue
  }

  # The head is the lowest cell above every free register
  set counts {}
  foreach entry $free_pins {
    foreach inst [lindex $entry 1] {
      dict incr counts [$inst getName]
    }
  }
  set head ""
  foreach inst [lindex $free_pins 0 1] {
    if {[dict get $counts [$inst getName]] == [llength $free_pins]} {
      set head $inst
      break
    }
  }
  if {$head eq "" || [ch_input $head] eq "NULL"} {
    puts "clock_heads: $clock_name, no buffer above every free register, left alone"
    continue
  }
  set free_only [lmap entry $free_pins {lindex $entry 0}]
  set free_mean [ch_mean $free_only]
  set gated_mean [ch_mean $gated_pins]
  set head_input [ch_input $head]
  set head_pin [get_pins "[$head getName]/[[$head_input getMTerm] getName]"]
  set before [ch_late_arrival $head_pin]
  set target [expr {$before - ($free_mean - $gated_mean)}]

  # The chain of single-load clock buffers above the head
  set chain {}
  set net [$head_input getNet]
  while {[ch_input_count $net] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [ch_input [$driver getInst]]
    if {$input eq "NULL"} {
      break
    }
    set input_pin [get_pins "[[$driver getInst] getName]/[[$input getMTerm] getName]"]
    lappend chain [list [$driver getInst] [$input getNet] [ch_late_arrival $input_pin]]
    set net [$input getNet]
  }

  # The stage nearest the target, if it is nearer by 0.1 ns than the head's
  # own input
  set best ""
  set best_error [expr {abs($before - $target)}]
  foreach stage $chain {
    set error [expr {abs([lindex $stage 2] - $target)}]
    if {$error < $best_error - 0.1} {
      set best $stage
      set best_error $error
    }
  }
  puts [format "clock_heads: %s, %d free register pins below %s (mean %.3f ns), %d gated (mean %.3f ns), %d single-load buffers above it" \
    $clock_name [llength $free_only] [$head getName] $free_mean [llength $gated_pins] $gated_mean [llength $chain]]
  if {$best eq ""} {
    puts "clock_heads: $clock_name, no stage brings the free registers nearer, left alone"
    continue
  }
  $head_input disconnect
  $head_input connect [lindex $best 1]
  set removed 0
  foreach stage $chain {
    set buffer [lindex $stage 0]
    set output [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    if {$stage eq $best} {
      break
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "clock_heads: %s, %d stages taken out above %s; free registers' mean %.3f ns, gated %.3f ns" \
    $clock_name $removed [$head getName] [ch_mean $free_only] [ch_mean $gated_pins]]
}
