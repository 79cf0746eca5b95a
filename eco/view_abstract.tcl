# Abstract and netlist views

read_db $::env(VIEW_DB)
puts "view_abstract: $::env(VIEW_DB)"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/heather_aqm.lef
puts "view_abstract: wrote $::env(VIEW_DIR)/heather_aqm.lef"

# Write the netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_DIR)/heather_aqm.v
puts "view_abstract: wrote $::env(VIEW_DIR)/heather_aqm.v"
