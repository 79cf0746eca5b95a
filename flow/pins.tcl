# Pin sides

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout_x [expr {$die_width - $::env(KEEPOUT_SIZE)}]
set keepout_y [expr {$die_height - $::env(KEEPOUT_SIZE)}]

proc ports_like {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 920 "no ports match $args"
  }
  return $names
}

# Centre band between the edge rows, and the end macros inside it
# The band runs from the highest macro top south of the core's middle to the
# lowest macro bottom north of it. QS0 and QS1 stand at its ends, so the
# west and east pins enter the strips above and below them.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set band_y1 [expr {[$core yMin] / double($dbu)}]
set band_y2 [expr {[$core yMax] / double($dbu)}]
set end_y1 $band_y2
set end_y2 $band_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$box yMax] < $middle} {
    set band_y1 [expr {max($band_y1, $y2)}]
  } elseif {[$box yMin] > $middle} {
    set band_y2 [expr {min($band_y2, $y1)}]
  } else {
    set end_y1 [expr {min($end_y1, $y1)}]
    set end_y2 [expr {max($end_y2, $y2)}]
  }
}
set north_strip [list [expr {$end_y2 + 10}] [expr {$band_y2 - 10}]]
set south_strip [list [expr {$band_y1 + 10}] [expr {$end_y1 - 10}]]
foreach strip [list $north_strip $south_strip] {
  if {[lindex $strip 1] - [lindex $strip 0] < 60} {
    utl::error FLW 921 "strip from [lindex $strip 0] to [lindex $strip 1] um is too narrow for the pins"
  }
}
puts [format "pins: centre band %.1f to %.1f um, end macros %.1f to %.1f um" $band_y1 $band_y2 $end_y1 $end_y2]

# Enqueue and drop return on the west edge of the centre band
# The descriptor buses enter and leave through the south strips, nearer the
# descriptor macros of the south row, and the narrow buses use the north
# strips, where FS1 and FS0 read into the AQM and drain-rate logic.
set_io_pin_constraint -region left:[join $south_strip -] -pin_names [ports_like enq_*]
set_io_pin_constraint -region left:[join $north_strip -] -pin_names [ports_like drop_*]

# Channel scheduler buses on the east edge of the centre band
set_io_pin_constraint -region right:[join $north_strip -] -pin_names [ports_like deq_req_*]
set_io_pin_constraint -region right:[join $south_strip -] -pin_names [ports_like deq_rsp_*]

# AHB, timestamp and hclk on the north edge, west of the keep-out
set_io_pin_constraint -region top:0-[expr {$keepout_x - 80}] \
  -pin_names [ports_like ahb_* hclk hresetn ts_count*]

# core_clk comes from the PLL in the keep-out, so it enters beside it, over
# the north row's east-end gap
set_io_pin_constraint -region top:[expr {$keepout_x - 60}]-[expr {$keepout_x - 20}] \
  -pin_names [ports_like core_clk]

# Scan and core reset on the south edge
set_io_pin_constraint -region bottom:* -pin_names [ports_like scan_* core_rst_n]
