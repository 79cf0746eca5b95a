# Parasitics and timing at one corner

set corner $::env(CORNER_NAME)
puts "corner_timing: $corner of $::env(CORNER_DB)"

# Read this corner's cells alone
# A session with one corner keeps the other corners' delays out of the
# timing model, whose arcs would otherwise mix them.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(CORNER_DB)

# Extract with the kit's rules for the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $::env(CORNER_SPEF)
puts "corner_timing: wrote $::env(CORNER_SPEF)"

# Leave the clock ports undriven in a timing model
# write_timing_model adds the clock port's driving cell to every arc, and
# the chip's clock tree would count that delay again.
set model [expr {[info exists ::env(CORNER_LIBERTY)] && $::env(CORNER_LIBERTY) ne ""}]
if {$model} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports [get_ports {core_clk hclk}]
    foreach port [lindex $args end] {
      if {$port ni $clock_ports} {
        return [uplevel 1 [list sdc_set_driving_cell {*}$args]]
      }
    }
    puts "corner_timing: clock ports left undriven"
  }
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
foreach sdc $::env(CORNER_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)

# Report slack
puts "corner_timing: $corner slack"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Write the timing model
# The source latency is left out, as the chip's own tree gives it.
if {$model} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name heather_aqm_$corner -cell_name heather_aqm $::env(CORNER_LIBERTY)
  puts "corner_timing: wrote $::env(CORNER_LIBERTY)"
}
