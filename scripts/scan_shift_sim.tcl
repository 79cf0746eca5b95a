#!/usr/bin/env tclsh
# Scan shift simulation

if {[llength $argv] != 3} {
  puts "usage: scan_shift_sim.tcl NETLIST CHAIN_LIST WORK_DIR"
  exit 2
}
lassign $argv netlist chain_list work_dir

set root [file normalize [file join [file dirname [info script]] ..]]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cell_models [file join $pdk_root sky130A libs.ref sky130_fd_sc_hd verilog]
set compile_limit 600
set run_limit 600

proc fail {text} {
  puts "scan_shift: FAIL $text"
  exit 1
}

# Check the inputs
set sources [list \
  [file join $root tb scan scan_shift_tb.sv] \
  [file join $cell_models primitives.v] \
  [file join $cell_models sky130_fd_sc_hd.v] \
  {*}[lsort [glob -nocomplain [file join $root tb macros *.v]]] \
  $netlist]
foreach input [concat $sources [list $chain_list]] {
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

# Count the flip-flops of the netlist
set scan_flops 0
set plain_flops 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*sky130_fd_sc_hd__s\w*df\w*\s} $line]} {
    incr scan_flops
  } elseif {[regexp {^\s*sky130_fd_sc_hd__\w*df\w*\s} $line]} {
    incr plain_flops
  }
}
close $handle
puts "scan_shift: $netlist has $scan_flops scan flip-flops and $plain_flops without scan"

# Compile the netlist with the kit's functional models
# Flip-flops get a unit clock-to-Q delay and gates none, so a clock tree of
# buffers cannot race the data it clocks.
set image [file join $work_dir scan_shift.vvp]
set compile_log [file join $work_dir scan_shift_compile.log]
puts "scan_shift: compiling"
set start [clock seconds]
if {[catch {exec timeout $compile_limit iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 \
              -s scan_shift_tb -o $image {*}$sources > $compile_log 2>@1}]} {
  catch {exec tail -n 20 $compile_log} tail
  puts $tail
  fail "cannot run: compilation failed or took over $compile_limit s, see $compile_log"
}
puts "scan_shift: compiled in [expr {[clock seconds] - $start}] s"

# Run the shift and keep the log
set run_log [file join $work_dir scan_shift.log]
set log [open $run_log w]
set start [clock seconds]
set failed 0
set passed 0
set pipe [open |[list timeout $run_limit vvp -n $image +chains=$chain_list \
                 +scan_flops=$scan_flops +plain_flops=$plain_flops 2>@1] r]
while {[gets $pipe line] >= 0} {
  puts $line
  puts $log $line
  if {[string match "scan_shift: FAIL *" $line]} {
    set failed 1
  } elseif {[regexp {^scan_shift: PASS \d+ chains} $line]} {
    set passed 1
  }
}
set status [catch {close $pipe}]
close $log
puts "scan_shift: simulated in [expr {[clock seconds] - $start}] s"

if {$passed && !$failed && $status == 0} {
  exit 0
}
if {!$failed} {
  fail "cannot run: simulation stopped early or took over $run_limit s, see $run_log"
}
exit 1
