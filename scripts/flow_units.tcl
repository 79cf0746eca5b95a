# Cell counts by unit
yosys -import

set liberty $::env(FLOW_SYNTH_LIB)
set macros [split $::env(FLOW_MACRO_LIBS)]

# Read the kit cells and macros as black boxes
read_liberty -lib -ignore_miss_dir -setattr blackbox $liberty
foreach lib $macros {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# Read the RTL
puts "flow_units: reading [llength $::env(FLOW_VERILOG)] files"
read_slang --top heather_aqm --keep-hierarchy --ignore-assertions {*}$::env(FLOW_VERILOG)
hierarchy -check -top heather_aqm

# Map each unit on its own, without flattening
# Keep out the cells that the flow never uses (probe and low-power cells).
set dont_use {}
foreach pattern $::env(FLOW_UNITS_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
synth -top heather_aqm
dfflibmap -liberty $liberty {*}$dont_use
abc -liberty $liberty -D $::env(ABC_CLOCK_PERIOD_IN_PS) {*}$dont_use
opt_clean -purge

# Report every module and the totals of the hierarchy
tee -o $::env(FLOW_UNITS_REPORT) stat -liberty $liberty -top heather_aqm
puts "flow_units: report in $::env(FLOW_UNITS_REPORT)"
