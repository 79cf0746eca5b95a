# Routing resources, wire estimates and kept cells of the stepping-B round
# eco/eco_round.tcl sources FASTROUTE_TCL after it has read the extracted
# parasitics and before any repair, and stepping B names this file there
# (eco/eco.mk). It reads the platform's routing resources as the closure
# round does, sets the slow corner's wire capacitance for the nets that the
# round changes, which it estimates from their global routes, and keeps the
# cells of the base's nets that already cross an SRAM from the repair.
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
  error "stepping_b_round: ECO_EST_C_SCALE must be a number of 1 or more, not '$est_scale'"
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
  error "stepping_b_round: $est_layers layers read from $::env(PLATFORM_DIR)/setRC.tcl, 6 expected"
}
puts "stepping_b_round: slow-corner wire capacitance of $est_layers layers scaled by $est_scale"

# Cells of nets whose guides cross an SRAM are kept
# The round routes again every net of a cell that it changes, and no net
# routed again may cross an SRAM (eco/macro_crossing.tcl). On run n17's
# final database the repair resized _39708_, a load of net2049, whose
# driver lies under QS1's south edge and its loads west of QS1, and the
# incremental route took net2049 over QS1 again, with the grid's
# capacities as with unlimited capacity. The cells on such nets keep their
# size and place, so that their nets keep their wires, as the neighbours'
# nets that cross an SRAM do.
source [file join $::env(ECO_ROUND_DIR) macro_crossing.tcl]
set keep_block [ord::get_db_block]
set keep_nets {}
foreach net [$keep_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend keep_nets $net
  }
}
set keep_crossing [mc_crossing $keep_block $keep_nets]
set keep_cells {}
dict for {name where} $keep_crossing {
  foreach iterm [[$keep_block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      dict set keep_cells [$inst getName] 1
    }
  }
}
puts "stepping_b_round: [dict size $keep_cells] cells of [dict size $keep_crossing] nets that cross an SRAM kept:\
  [join [lsort [dict keys $keep_crossing]]]"
