# Detailed route of an ECO round, in a session of its own
# eco/eco_round.tcl wrote the round's database with the changed nets
# unrouted and every net's guides. Each attempt reads that database afresh.
# An attempt that stops with DRT-1231 (a pin without access point, on a net
# that the round did not touch, beside a moved or resized cell: runs n1, n6
# and n7b) writes the pins to no_access_ATTEMPT.txt and fails; the next
# attempt (eco/route_attempts.sh) takes the wires off every signal net of
# the cells of all pins listed so far, and routes again. A detailed_route
# that ran again in the session where it had stopped began with the
# violations of the attempt before and did not converge (eco/eco_round.tcl).

set round $::env(ECO_ROUND)
set round_dir $::env(ECO_ROUND_DIR)
set limit_pct $::env(ECO_TOUCH_LIMIT_PCT)
set attempt $::env(ECO_ROUTE_ATTEMPT)
set route_log [file join $::env(LOG_DIR) $::env(ECO_ROUTE_LOG_STEM).log]
source [file join $round_dir eco_changes.tcl]
puts "eco_route: round $round, attempt $attempt"

read_db $round_dir/pre_route.odb
set block [ord::get_db_block]

# Read the placement before the round
set placed_before {}
set counted ""
set handle [open $round_dir/placed_before.txt]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "counted"} {
    set counted [lindex $line 1]
  } else {
    dict set placed_before [lindex $line 0] [lrange $line 1 end]
  }
}
close $handle
if {$counted eq "" || [dict size $placed_before] == 0} {
  error "eco_route: $round_dir/placed_before.txt has no placement"
}

# Clear the nets of the cells whose pins had no access point
set pins {}
foreach file [lsort [glob -nocomplain -directory $round_dir no_access_*.txt]] {
  # One pin a line, read as text: the names carry backslashes
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  close $handle
}
set cleared 0
foreach pin [lsort -unique $pins] {
  # The log gives the database's names, escapes included
  if {![regexp {^(.+)/[^/]+$} $pin - inst_name]} {
    error "eco_route: cannot read pin $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route: no instance for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "eco_route: [llength [lsort -unique $pins]] pins without access from earlier attempts, $cleared nets cleared"

# Route
set route_args [list -output_drc $round_dir/route_drc.rpt -verbose 1]
foreach {variable option} {
  OR_SEED -or_seed
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
if {[catch {detailed_route {*}$route_args} message]} {
  # The pins are read back from this session's log, since the router names
  # them only there
  set found {}
  if {[file exists $route_log]} {
    set handle [open $route_log]
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
      lappend found $pin
    }
    close $handle
  }
  set found [lsort -unique $found]
  if {[llength $found] > 0} {
    set handle [open $round_dir/no_access_$attempt.txt w]
    puts $handle [join $found \n]
    close $handle
  }
  error "eco_route: attempt $attempt stopped ($message), [llength $found] pins without access point"
}

# Repair antennas on the new routes, when the flow does
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]} {
  for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $round_dir/antennas.rpt

# Count the changes again with any diodes
write_changes [find_moves $block $placed_before [find_changes $block $placed_before]] \
  $counted $round $round_dir $limit_pct

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the round
write_db $round_dir/eco.odb
puts "eco_route: wrote $round_dir/eco.odb"
