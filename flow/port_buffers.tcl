# Port buffers to their pins
#
# Global placement puts the buffers that buffer_ports adds on each port's
# net where the wire length pulls them, and that is by their registers: on
# run n4, output1310 drove drop_handle[16] on the west edge from x 1434 um,
# and 133 ports missed the 0.75 ns slew limit at ss after routing (worst
# 3.26 ns), since the repairs leave a net to a port as buffer_ports left it.
# Each such buffer moves to its pin, inside the core, so that it drives the
# port over a short wire and the long wire lies on a net inside the block,
# which slew repair buffers. The caller legalizes.
#
# Inputs: none. Output: port_buffers_moved, the count.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Stay 2 um inside the core, and let legalization find the row
set inset [expr {2 * $dbu}]
set port_buffers_moved 0
set port_buffers_far 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin xMin] == 0 && [$pin yMin] == 0 && [$pin xMax] == 0 && [$pin yMax] == 0} {
    error "port_buffers: port [$bterm getName] has no placed pin"
  }
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set master [$inst getMaster]
  set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - [$master getWidth]))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - [$master getHeight]))}]
  lassign [$inst getLocation] x0 y0
  set port_buffers_far [expr {max($port_buffers_far, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers_moved
}
puts [format "port_buffers: %d port buffers moved to their pins, the farthest by %.0f um" \
  $port_buffers_moved $port_buffers_far]
if {$port_buffers_moved == 0} {
  error "port_buffers: no port buffer found"
}
