#!/usr/bin/env tclsh
# Reset four-state simulation

if {[llength $argv] != 2} {
  puts "usage: reset_xsim.tcl NETLIST WORK_DIR"
  exit 2
}
lassign $argv netlist work_dir

set root [file normalize [file join [file dirname [info script]] ..]]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cell_models [file join $pdk_root sky130A libs.ref sky130_fd_sc_hd verilog]
set compile_limit 600
set run_limit 600

proc fail {text} {
  puts "reset_xsim: FAIL $text"
  exit 1
}

# Check the inputs
set sources [list \
  [file join $root tb xsim reset_xsim_tb.sv] \
  [file join $cell_models primitives.v] \
  [file join $cell_models sky130_fd_sc_hd.v] \
  {*}[lsort [glob -nocomplain [file join $root tb macros *.v]]] \
  $netlist]
foreach input $sources {
  if {![file readable $input]} {
    fail "cannot run: $input not found"
  }
}
foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "cannot run: $tool not installed"
  }
}
file mkdir $work_dir

# Compile the netlist with the kit's functional models
# Flip-flops get a unit clock-to-Q delay and gates none, so a clock tree of
# buffers cannot race the data it clocks. No value is zeroed at the start,
# so every flip-flop, latch and SRAM word stays unknown until it is reset
# or written.
set image [file join $work_dir reset_xsim.vvp]
set compile_log [file join $work_dir reset_xsim_compile.log]
puts "reset_xsim: compiling $netlist"
set start [clock seconds]
if {[catch {exec timeout $compile_limit iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 \
              -s reset_xsim_tb -o $image {*}$sources > $compile_log 2>@1}]} {
  catch {exec tail -n 20 $compile_log} tail
  puts $tail
  fail "cannot run: compilation failed or took over $compile_limit s, see $compile_log"
}
puts "reset_xsim: compiled in [expr {[clock seconds] - $start}] s"

# Run the resets and keep the log
set run_log [file join $work_dir reset_xsim.log]
set log [open $run_log w]
set start [clock seconds]
set failed 0
set passed 0
set pipe [open |[list timeout $run_limit vvp -n $image 2>@1] r]
while {[gets $pipe line] >= 0} {
  puts $line
  puts $log $line
  if {[string match "reset_xsim: FAIL *" $line]} {
    set failed 1
  } elseif {[regexp {^reset_xsim: PASS \d+ control outputs} $line]} {
    set passed 1
  }
}
set status [catch {close $pipe}]
close $log
puts "reset_xsim: simulated in [expr {[clock seconds] - $start}] s"

if {$passed && !$failed && $status == 0} {
  exit 0
}
if {!$failed} {
  fail "cannot run: simulation stopped early or took over $run_limit s, see $run_log"
}
exit 1
