# Routing resources and wire estimates of the stepping-B round
# eco/eco_round.tcl sources FASTROUTE_TCL after it has read the extracted
# parasitics and before any repair, and stepping B names this file there
# (eco/eco.mk). It reads the platform's routing resources as the closure
# round does, then sets the slow corner's wire capacitance for the nets that
# the round changes, which it estimates from their global routes.
#
# With the platform's layer values (setRC.tcl), global-route estimates of
# the base's nets read the slack of the worst 99 endpoints at ss a median
# 0.176 ns better than the extracted parasitics of the base's sign-off run;
# with every layer's capacitance scaled by 1.04, 1.07 and 1.10 they read it
# 0.078 ns better, 0.004 ns worse and 0.079 ns worse (run n17's final
# database at 12.207 ns, scan controls held; runs/stepping_b.rst). The
# scale is ECO_EST_C_SCALE. Resistance and the fast corner keep the
# platform's values.

source $::env(ECO_PLATFORM_FASTROUTE_TCL)

set est_scale $::env(ECO_EST_C_SCALE)
if {![string is double -strict $est_scale] || $est_scale < 1.0} {
  error "stepping_b_estimates: ECO_EST_C_SCALE must be a number of 1 or more, not '$est_scale'"
}
set est_layers 0
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer cap res]} {
    set_layer_rc -corner slow -layer $layer -capacitance [expr {$cap * $est_scale}] -resistance $res
    incr est_layers
  }
}
close $handle
# li1 and met1 to met5
if {$est_layers != 6} {
  error "stepping_b_estimates: $est_layers layers read from $::env(PLATFORM_DIR)/setRC.tcl, 6 expected"
}
puts "stepping_b_estimates: slow-corner wire capacitance of $est_layers layers scaled by $est_scale"
