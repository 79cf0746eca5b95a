# Timing ECO round on a routed database
# Stepping B runs it with its own constraints at 12.207 ns (eco/eco.mk), and
# the base's closure stage with the flow constraints (flow/flow.mk). Each
# caller names the constraints (ECO_SDC) and which repairs run: antenna
# diodes on the routed wires (ECO_ANTENNA_ARGS), slew, capacitance and
# fanout (ECO_DESIGN_ARGS), setup (ECO_SETUP_ARGS) and hold. An empty
# ECO_ANTENNA_ARGS or ECO_DESIGN_ARGS leaves that repair out.

set round $::env(ECO_ROUND)
set round_dir $::env(ECO_ROUND_DIR)
set limit_pct $::env(ECO_TOUCH_LIMIT_PCT)
puts "eco_round: round $round from $::env(ECO_INPUT_DB)"
source [file join $round_dir eco_changes.tcl]

# Read both corners and the routed database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# Read the round's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted parasitics of each corner
set parasitics $::env(ECO_INPUT_PARASITICS)
read_spef -corner slow $parasitics/ss_100C_1v60.spef
read_spef -corner fast $parasitics/ff_n40C_1v95.spef

# Report the start
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Take the fill out
remove_fillers

# Record every instance and the pins of every signal net
set placed_before {}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set placed_before [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr counted
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# Keep the clock tree and the registers as they are
# The timer's clock network and every net typed CLOCK are kept. Their
# buffers and inverters are kept whole. Clock gates and registers are kept
# from resizing by their cell families instead, because hold repair fails
# (RSZ-3009) when the loads that it buffers are untouchable.
proc cell_family {master} {
  return [regsub {_[0-9]+$} $master {_*}]
}
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] $net
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}
set kept_cells 0
set families {}
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set data_inputs 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![dict exists $clock_nets [[$input getNet] getName]]} {
        incr data_inputs
      }
    }
    if {$data_inputs == 0} {
      $inst setDoNotTouch 1
      incr kept_cells
    } else {
      dict set families [cell_family [[$inst getMaster] getName]] 1
    }
  }
}
foreach cell [all_registers -cells] {
  dict set families [cell_family [[[sta::sta_to_db_inst $cell] getMaster] getName]] 1
}
set_dont_use [dict keys $families]
puts "eco_round: [dict size $clock_nets] clock nets and $kept_cells clock buffers kept,\
  no resizing in [join [lsort [dict keys $families]]]"

# Apply the flow's routing resources, cell list and tie padding
source $::env(FASTROUTE_TCL)
source $::env(HEATHER_ROOT)/flow/pre_global_route.tcl

# Repair antennas on the routed wires
# The checker reads each net's detailed route, and the diodes go next to the
# gates that break the ratio. Their nets change pins, so they are routed
# again below with the rest.
set antenna_args [expr {[info exists ::env(ECO_ANTENNA_ARGS)] ? $::env(ECO_ANTENNA_ARGS) : ""}]
if {$antenna_args ne ""} {
  puts "eco_round: [check_antennas] nets over the antenna ratio before the round"
  # Clock nets keep their wires and pins: the repair may not connect to a
  # net that is kept (ODB-0373), so they are released for it, and a diode
  # that it put on one is taken out again; that violation stays in the report
  dict for {name net} $clock_nets {
    $net setDoNotTouch 0
  }
  repair_antennas {*}$antenna_args
  set clock_diodes 0
  dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $placed_before [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr clock_diodes
      }
    }
    $net setDoNotTouch 1
  }
  puts "eco_round: $clock_diodes diodes on clock nets taken out"
}

# Balance the clock where asked, then repair slew, capacitance and fanout,
# then setup, then hold
# The flow lets global routing end in overflow, and the incremental routes
# that repair makes for its changed nets follow the same rule. Only the
# clock touch-up (eco/clock_balance.tcl) changes clock nets, and only those
# are routed again.
# The changed nets get their global routes against the grid's capacities,
# or with unlimited capacity where the caller asks (ECO_GRT_INFINITE_CAP).
# Against the grid's capacities the crowded strips can send a changed net
# round a macro row; with unlimited capacity each changed net takes its
# shortest route (runs/eco_route.rst). Either way no changed net may cross
# an SRAM: the router's capacity over each macro is set to nothing on li1
# to met4, and the nets whose new guides still reach into one stop the
# round (eco/macro_crossing.tcl). The round reports the slack on
# global-route parasitics after its incremental route, so that a detour
# shows before the detailed route.
source [file join $round_dir macro_crossing.tcl]
set grt_args {}
if {[info exists ::env(ECO_GRT_INFINITE_CAP)] && $::env(ECO_GRT_INFINITE_CAP)} {
  set grt_args -infinite_cap
}
puts "eco_round: global-route capacity over [mc_keep_out $block] macros set to nothing on [join $::mc_layers {, }]"
global_route -start_incremental -allow_congestion {*}$grt_args
set clock_changed {}
if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE)} {
  source [file join $round_dir clock_balance.tcl]
}
# Setup is repaired with the scan controls at their functional value, as
# sign-off's functional mode holds them: left free, the shift paths into the
# scan enables (-0.802 ns at 12.207 ns on run n4's database) came first,
# though the shift mode runs at 40 ns. Hold is repaired with them free, so
# that the shift paths keep their hold repair.
set scan_controls [get_ports -quiet {scan_en scan_mode}]
if {[llength $scan_controls] != 2} {
  error "eco_round: scan_en and scan_mode not found"
}
# Slew and capacitance: on every net (ECO_DESIGN_ARGS), or where the caller
# sets ECO_CRITICAL_NS, a buffer on each setup-critical net over a limit
# (eco/critical_nets.tcl), found with the scan controls held
set design_args [expr {[info exists ::env(ECO_DESIGN_ARGS)] ? $::env(ECO_DESIGN_ARGS) : ""}]
set critical_log {}
set critical_loads {}
if {[info exists ::env(ECO_CRITICAL_NS)] && $::env(ECO_CRITICAL_NS) ne ""} {
  set_case_analysis 0 $scan_controls
  source [file join $round_dir critical_nets.tcl]
  unset_case_analysis $scan_controls
} elseif {$design_args ne ""} {
  repair_design {*}$design_args -verbose
}
set_case_analysis 0 $scan_controls
# Capture clocks of registers that miss setup, where the caller asks
# (eco/capture_clocks.tcl)
set capture_log {}
if {[info exists ::env(ECO_CAPTURE_CLOCKS)] && $::env(ECO_CAPTURE_CLOCKS)} {
  source [file join $round_dir capture_clocks.tcl]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  {*}$::env(ECO_SETUP_ARGS) -verbose
unset_case_analysis $scan_controls
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $limit_pct -verbose

# Report the repair
# Changed nets are estimated from their global routes until the next
# extraction.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Find the instances added, removed and resized
set changes [find_changes $block $placed_before]

# Legalize the new and resized cells alone
# Every other placed cell is locked for detailed placement and released
# after it, so that it keeps its site.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changes [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Add the moved cells
set changes [find_moves $block $placed_before $changes]

# Write the list of changes and stop above the limit
write_changes $changes $counted $round $round_dir $limit_pct
foreach {file lines} [list critical.txt $critical_log capture.txt $capture_log] {
  if {[llength $lines] > 0} {
    set handle [open [file join $round_dir $file] w]
    puts $handle [join $lines \n]
    close $handle
  }
}

# Take the wires off every net whose pins changed or moved
set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
dict for {name change} $changes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if {[dict exists $clock_nets $name] && ![dict exists $clock_changed $name]} {
    error "eco_round: clock net $name changed"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_round: [dict size $reroute] nets to route again"

# Take the wires off the nets of the changed cells' neighbours as well
# On run r3's database the detailed route stopped with DRT-1231 (a pin
# without access point) at a flip-flop's reset pin, a pin of a net that the
# round had not changed, beside cells that it had moved or added: the old
# wires of the neighbours' nets left the pin no way in. Every signal net of
# a cell within ECO_NEIGHBOUR_UM of a changed cell is routed again; clock
# nets keep their wires.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
# Cells are looked up in bins of 20 um, so that a round with thousands of
# changes does not test every pair
set bin [expr {20 * $dbu}]
set bins {}
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock]} {
    continue
  }
  set obox [$other getBBox]
  for {set bx [expr {[$obox xMin] / $bin}]} {$bx <= [$obox xMax] / $bin} {incr bx} {
    for {set by [expr {[$obox yMin] / $bin}]} {$by <= [$obox yMax] / $bin} {incr by} {
      dict lappend bins "$bx $by" $other
    }
  }
}
set neighbour_nets 0
set crossing_kept {}
dict for {name change} $changes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  set others {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {[dict exists $bins "$bx $by"]} {
        lappend others {*}[dict get $bins "$bx $by"]
      }
    }
  }
  foreach other [lsort -unique $others] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set net_name [$net getName]
      if {[dict exists $clock_nets $net_name] || [dict exists $reroute $net_name]
          || [dict exists $crossing_kept $net_name]} {
        continue
      }
      # A neighbour's net whose guides cross an SRAM keeps its wires: the
      # incremental route does not route it again, and the detailed router
      # would follow those guides over the macro
      if {[dict size [mc_crossing $block [list $net]]] > 0} {
        dict set crossing_kept $net_name 1
        continue
      }
      dict set reroute $net_name $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr neighbour_nets
    }
  }
}
puts "eco_round: $neighbour_nets nets of neighbouring cells to route again,\
  [dict size $crossing_kept] whose guides cross an SRAM kept as routed"

# Write the round's database for its route
# The changed nets get their global routes here, and the guides of every net
# go with the database. Detailed routing runs in sessions of its own
# (eco/eco_route.tcl): on the databases of runs n6 and n7b, a detailed_route
# that stopped with DRT-1231 and ran again in the same session began its
# next attempt with the violations of the one before (13,520 at the start of
# the third attempt on n7b) and ended far above the base's count (16,072 on
# n6 after eleven iterations, 40,274 on n7b after four), while the rounds
# that routed at their first attempt ended below their base (2,076 and 2,027
# against the 2,103 of run n4's own route).
global_route -end_incremental -allow_congestion {*}$grt_args

# No net routed again may cross an SRAM
set crossing [mc_crossing $block [dict values $reroute]]
set handle [open $round_dir/crossing.txt w]
puts $handle "[dict size $crossing] of [dict size $reroute] nets routed again reach into an SRAM"
dict for {name where} $crossing {
  puts $handle "  $name over $where"
}
close $handle
puts "eco_round: [dict size $crossing] of [dict size $reroute] nets routed again reach into an SRAM"
if {[dict size $crossing] > 0} {
  error "eco_round: nets routed over an SRAM: [dict keys $crossing] ($round_dir/crossing.txt)"
}

# Report the slack on global-route parasitics, with the scan controls held
estimate_parasitics -global_routing
set_case_analysis 0 $scan_controls
puts "eco_round: after the incremental route, functional mode, global-route parasitics"
report_worst_slack -max -digits 3
report_tns -digits 3
unset_case_analysis $scan_controls

set handle [open $round_dir/placed_before.txt w]
puts $handle "counted $counted"
dict for {name before} $placed_before {
  puts $handle [list $name {*}$before]
}
close $handle
write_db $round_dir/pre_route.odb
# The lumped loads of the critical nets' new nets end with the round
foreach net $critical_loads {
  set_load 0 $net
}
write_sdc -no_timestamp $round_dir/eco.sdc
puts "eco_round: wrote $round_dir/pre_route.odb"
