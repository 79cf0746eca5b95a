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

# Centre band between the edge rows
# The band runs from the highest macro top south of the core's middle to the
# lowest macro bottom north of it, less the island, whose ends are open.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set band_y1 [expr {[$core yMin] / double($dbu)}]
set band_y2 [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_y1 [expr {max($band_y1, [$box yMax] / double($dbu))}]
  } elseif {[$box yMin] > $middle} {
    set band_y2 [expr {min($band_y2, [$box yMin] / double($dbu))}]
  }
}
if {$band_y2 - $band_y1 < 200} {
  utl::error FLW 921 "centre band from $band_y1 to $band_y2 um is too narrow for the pins"
}
set band_pins [list [expr {$band_y1 + 20}] [expr {$band_y2 - 20}]]
puts [format "pins: centre band %.1f to %.1f um" $band_y1 $band_y2]

# Enqueue and drop return on the west edge of the centre band
set_io_pin_constraint -region left:[join $band_pins -] -pin_names [ports_like enq_* drop_*]

# Channel scheduler buses on the east edge of the centre band
set_io_pin_constraint -region right:[join $band_pins -] \
  -pin_names [ports_like deq_req_* deq_rsp_*]

# AHB, timestamp and hclk on the north edge, west of the keep-out
set_io_pin_constraint -region top:0-[expr {$keepout_x - 80}] \
  -pin_names [ports_like ahb_* hclk hresetn ts_count*]

# core_clk comes from the PLL in the keep-out, so it enters beside it, over
# the north row's east-end gap
set_io_pin_constraint -region top:[expr {$keepout_x - 60}]-[expr {$keepout_x - 20}] \
  -pin_names [ports_like core_clk]

# Scan and core reset on the south edge
set_io_pin_constraint -region bottom:* -pin_names [ports_like scan_* core_rst_n]
