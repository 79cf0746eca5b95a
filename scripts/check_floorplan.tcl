# Floorplan and scan check

set settings_file $::env(CHECK_SETTINGS)
set failures 0

proc result {verdict item text} {
  global failures
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts "$verdict $item: $text"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Read the flow settings
set settings [dict create]
set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(\S+)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
foreach name {MAX_ROUTING_LAYER KEEPOUT_SIZE MACRO_GAP MACRO_EAST_GAP MACRO_SIDE_CHANNEL MACRO_END_SOUTH_STRIP
              MACRO_OUTER_CHANNEL} {
  if {![dict exists $settings $name]} {
    puts "ERROR: $settings_file does not set $name"
    exit 2
  }
}
puts "check_floorplan: settings from $settings_file"

# Read the layout
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
  puts "check_floorplan: reading $::env(CHECK_DB)"
} else {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
  puts "check_floorplan: reading $::env(CHECK_DEF)"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set keepout [expr {round([dict get $settings KEEPOUT_SIZE] * [$tech getDbUnitsPerMicron])}]
set keepout_x1 [expr {[$die xMax] - $keepout}]
set keepout_y1 [expr {[$die yMax] - $keepout}]
set keepout_x2 [$die xMax]
set keepout_y2 [$die yMax]

# Outline
set ratio [expr {$die_width / $die_height}]
set text [format "die %.2f x %.2f um, ratio %.3f (1.25 to 1.35, wider east-west)" $die_width $die_height $ratio]
result [expr {$ratio >= 1.25 && $ratio <= 1.35 ? "PASS" : "FAIL"}] outline $text

# Macros
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
set bad_macros {}
if {[llength $macros] != 8} {
  lappend bad_macros "[llength $macros] macros, 8 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend bad_macros "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "[$inst getName] leaves the core"
  }
  if {[overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    lappend bad_macros "[$inst getName] enters the keep-out"
  }
}

# Find the SRAMs by name, as the placement script does
set sram [dict create]
foreach {role pattern} {
  desc0lo *u_descriptor_store*u_desc0lo*u_macro
  desc0hi *u_descriptor_store*u_desc0hi*u_macro
  desc1lo *u_descriptor_store*u_desc1lo*u_macro
  fs1 *u_pi_update*u_fs1*u_macro
  desc1hi *u_descriptor_store*u_desc1hi*u_macro
  fs0 *u_drain_rate*u_fs0*u_macro
  qs0 *u_queue_state*u_qs0*u_macro
  qs1 *u_queue_state*u_qs1*u_macro
} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 1} {
    dict set sram $role [lindex $found 0]
  } else {
    lappend bad_macros "$pattern matches [llength $found] macros"
  }
}

# Check each row's orientation and outer channel
# The placement script rounds a row's outer edge away from the core edge to
# a 6.9 um pitch, so an outer channel may be up to one pitch wider than
# MACRO_OUTER_CHANNEL.
set outer [dict get $settings MACRO_OUTER_CHANNEL]
set channel_pitch 6.9
set channels {}
foreach {row orientation roles} {
  south R0 {desc0lo desc0hi desc1lo}
  north MX {fs1 desc1hi fs0}
  ends R0 {qs0 qs1}
} {
  foreach role $roles {
    if {![dict exists $sram $role]} {
      continue
    }
    set inst [dict get $sram $role]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend bad_macros "[$inst getName] is [$inst getOrient], $orientation expected"
    }
    switch $row {
      south {set channel [um [expr {[$box yMin] - [$core yMin]}]]}
      north {set channel [um [expr {[$core yMax] - [$box yMax]}]]}
      default {continue}
    }
    lappend channels $channel
    if {$channel < $outer || $channel >= $outer + $channel_pitch} {
      lappend bad_macros [format "%s %.2f um from the %s core edge, %g to %g um expected" \
        [$inst getName] $channel $row $outer [expr {$outer + $channel_pitch}]]
    }
  }
}
set rows_found [expr {[dict size $sram] == 8}]

# North row: FS1, DESC1HI, FS0 from west to east, clear of the keep-out
set east_gap_min [dict get $settings MACRO_EAST_GAP]
if {$rows_found} {
  set fs1_box [[dict get $sram fs1] getBBox]
  set desc1hi_box [[dict get $sram desc1hi] getBBox]
  set fs0_box [[dict get $sram fs0] getBBox]
  if {[$fs1_box xMax] > [$desc1hi_box xMin] || [$desc1hi_box xMax] > [$fs0_box xMin]} {
    lappend bad_macros "north row not in the order FS1, DESC1HI, FS0 from west to east"
  }
  set north_east [expr {max([$fs1_box xMax], [$desc1hi_box xMax], [$fs0_box xMax])}]
  set east_gap [um [expr {$keepout_x1 - $north_east}]]
  if {$east_gap < $east_gap_min} {
    lappend bad_macros [format "north row east-end gap %.2f um before the keep-out, MACRO_EAST_GAP is %g um" \
      $east_gap $east_gap_min]
  }
}

# Centre band ends: QS0 at the west side channel, QS1 at the east one
# The placement script rounds both macros to the nearest site, so a side
# channel may differ from MACRO_SIDE_CHANNEL by up to one site (0.46 um).
# It rounds the macros' top edge up to the 6.9 um pitch, so the south strip
# may be up to one pitch higher than MACRO_END_SOUTH_STRIP.
set side_wanted [dict get $settings MACRO_SIDE_CHANNEL]
set strip_wanted [dict get $settings MACRO_END_SOUTH_STRIP]
if {$rows_found} {
  set band_y1 0
  foreach role {desc0lo desc0hi desc1lo} {
    set band_y1 [expr {max($band_y1, [[[dict get $sram $role] getBBox] yMax])}]
  }
  set band_y2 [$die yMax]
  foreach role {fs1 desc1hi fs0} {
    set band_y2 [expr {min($band_y2, [[[dict get $sram $role] getBBox] yMin])}]
  }
  set qs0_box [[dict get $sram qs0] getBBox]
  set qs1_box [[dict get $sram qs1] getBBox]
  set west_side [um [expr {[$qs0_box xMin] - [$core xMin]}]]
  set east_side [um [expr {[$core xMax] - [$qs1_box xMax]}]]
  foreach role {qs0 qs1} side [list $west_side $east_side] edge {west east} {
    if {abs($side - $side_wanted) > 0.46} {
      lappend bad_macros [format "%s %.2f um from the %s core edge, MACRO_SIDE_CHANNEL is %g um (within 0.46 um)" \
        [[dict get $sram $role] getName] $side $edge $side_wanted]
    }
  }
  if {[$qs0_box yMin] != [$qs1_box yMin]} {
    lappend bad_macros "QS0 and QS1 not at the same height"
  }
  foreach box [list $qs0_box $qs1_box] role {qs0 qs1} {
    if {[$box yMin] < $band_y1 || [$box yMax] > $band_y2} {
      lappend bad_macros [format "%s outside the centre band (%.2f to %.2f um)" \
        [[dict get $sram $role] getName] [um $band_y1] [um $band_y2]]
    }
  }
  set ends_y1 [expr {min([$qs0_box yMin], [$qs1_box yMin])}]
  set ends_y2 [expr {max([$qs0_box yMax], [$qs1_box yMax])}]
  set south_strip [um [expr {$ends_y1 - $band_y1}]]
  set north_strip [um [expr {$band_y2 - $ends_y2}]]
  if {$south_strip < $strip_wanted || $south_strip > $strip_wanted + $channel_pitch} {
    lappend bad_macros [format "south strip %.2f um from the south row to QS0 and QS1, %g to %g um expected" \
      $south_strip $strip_wanted [expr {$strip_wanted + $channel_pitch}]]
  }
}

# Gaps between macros, and to the west and east core edges
# The outer channels to the south and north edges, and the side channels
# west of QS0 and east of QS1, have their own rules above.
set minimum_gap [dict get $settings MACRO_GAP]
set side_channel_macros [dict create]
foreach {role edge} {qs0 west qs1 east} {
  if {[dict exists $sram $role]} {
    dict set side_channel_macros [dict get $sram $role] $edge
  }
}
set smallest 1e9
set closest ""
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set b [$second getBBox]
    set dx [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set dy [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set gap [expr {max($dx, $dy)}]
    if {$gap < $smallest} {
      set smallest $gap
      set closest "[$first getName] and [$second getName]"
    }
  }
  set side_channel [expr {[dict exists $side_channel_macros $first] ? [dict get $side_channel_macros $first] : ""}]
  foreach edge {west east} distance [list [um [expr {[$a xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$a xMax]}]]] {
    if {$edge ne $side_channel && $distance < $smallest} {
      set smallest $distance
      set closest "[$first getName] and the $edge core edge"
    }
  }
}
if {$smallest < $minimum_gap} {
  lappend bad_macros [format "smallest gap %.2f um between %s, MACRO_GAP is %g um" $smallest $closest $minimum_gap]
}
if {[llength $bad_macros] == 0} {
  set text [format "south row R0 and north row MX %.2f to %.2f um from the core edges, east-end gap %.2f um," \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] $east_gap]
  append text [format " QS0 and QS1 R0 with side channels %.2f (west) and %.2f (east) um," $west_side $east_side]
  append text [format " strips %.2f (south) and %.2f (north) um in the band %.2f to %.2f um, smallest gap %.2f um" \
    $south_strip $north_strip [um $band_y1] [um $band_y2] $smallest]
  result PASS macros $text
} else {
  result FAIL macros [join $bad_macros "; "]
}

# Keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        lappend intruders "[$net getName] shape"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # Walk the routed paths, since the wire's own box is not readable from Tcl
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set inside 0
    $paths begin $wire
    while {!$inside && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        if {[overlaps [$path_shape cget -shape] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
          set inside 1
        }
      }
    }
    if {$inside} {
      lappend intruders "[$net getName] wiring"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}

# Find a blockage over the whole keep-out on every layer
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1
      && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    lappend intruders "no routing blockage on [$layer getName]"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1
      && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  lappend intruders "no placement blockage"
}
set text [format "%.0f x %.0f um at the north-east corner" [um $keepout] [um $keepout]]
if {[llength $intruders] == 0} {
  result PASS keepout "$text, blocked on every layer and empty"
} else {
  result FAIL keepout "$text: [join [lrange $intruders 0 9] {; }] ([llength $intruders] in all)"
}

# Pin sides
# West: enq_, drop_. East: deq_req_, deq_rsp_. The 64-bit descriptor buses
# enq_ and deq_rsp_ lie in the south strip (south row to QS0 and QS1
# bottom), drop_ and deq_req_ in the north strip (QS0 and QS1 top to the
# north row). North, west of the keep-out: ahb_, hclk, hresetn, ts_count,
# and core_clk over the north row's east-end gap. South: scan_, core_rst_n.
# Pins on met2 or met3.
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

set misplaced {}
set signal_pins 0
if {!$rows_found} {
  lappend misplaced "macro rows not found, so the strips and the east-end gap are unknown"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set strip ""
  switch -glob -- $name {
    enq_* {set wanted west; set strip south}
    drop_* {set wanted west; set strip north}
    deq_rsp_* {set wanted east; set strip south}
    deq_req_* {set wanted east; set strip north}
    ahb_* - hclk - hresetn - ts_count* - core_clk {set wanted north}
    scan_* - core_rst_n {set wanted south}
    default {set wanted unknown}
  }
  set sides [pin_side $bterm]
  if {[llength $sides] == 0} {
    lappend misplaced "$name not placed"
    continue
  }
  if {$sides ne $wanted} {
    lappend misplaced "$name on [join $sides /] (wanted $wanted)"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met2 met3}} {
        lappend misplaced "$name on $layer"
      }
      if {$strip ne "" && $rows_found} {
        if {$strip eq "north"} {
          set strip_y1 $ends_y2
          set strip_y2 $band_y2
        } else {
          set strip_y1 $band_y1
          set strip_y2 $ends_y1
        }
        if {[$box yMin] < $strip_y1 || [$box yMax] > $strip_y2} {
          lappend misplaced [format "%s at y %.2f um, outside the %s strip (%.2f to %.2f um)" \
            $name [um [expr {([$box yMin] + [$box yMax]) / 2}]] $strip [um $strip_y1] [um $strip_y2]]
        }
      }
      if {$wanted eq "north" && [$box xMax] > $keepout_x1} {
        lappend misplaced "$name above the keep-out"
      }
      if {$name eq "core_clk" && $rows_found
          && ([$box xMin] < $north_east || [$box xMax] > $keepout_x1)} {
        lappend misplaced [format "core_clk at x %.2f um, not over the east-end gap (%.2f to %.2f um)" \
          [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um $north_east] [um $keepout_x1]]
      }
    }
  }
}
if {$signal_pins == 0} {
  result FAIL pins "no signal pins"
} elseif {[llength $misplaced] == 0} {
  result PASS pins [format "%d signal pins on their edges, on met2 or met3, enq_ and deq_rsp_ in the south strip\
    (%.2f to %.2f um), drop_ and deq_req_ in the north strip (%.2f to %.2f um)" \
    $signal_pins [um $band_y1] [um $ends_y1] [um $ends_y2] [um $band_y2]]
} else {
  result FAIL pins "[join [lrange $misplaced 0 9] {; }] ([llength $misplaced] in all)"
}

# Routing layers
# Signals stay on met1 to met4; met5 carries only the power grid.
set layer_faults {}
if {[dict get $settings MAX_ROUTING_LAYER] ne "met4"} {
  lappend layer_faults "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
}
set top_level [$block getMaxRoutingLayer]
if {$top_level > 0 && [[$tech findRoutingLayer $top_level] getName] ne "met4"} {
  lappend layer_faults "the database routes up to [[$tech findRoutingLayer $top_level] getName]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "met5"} {
        lappend layer_faults "signal [$net getName] on met5"
      }
    }
  }
}
# Find standard cells with geometry on met5, such as the kit's probe cells
set met5_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [dict exists $met5_masters [$master getName]]} {
    continue
  }
  set on_met5 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
      set on_met5 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
          set on_met5 1
        }
      }
    }
  }
  dict set met5_masters [$master getName] $on_met5
}
foreach inst [$block getInsts] {
  if {[dict exists $met5_masters [[$inst getMaster] getName]]
      && [dict get $met5_masters [[$inst getMaster] getName]]} {
    lappend layer_faults "[$inst getName] ([[$inst getMaster] getName]) reaches met5"
  }
}

set met5_power 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
        incr met5_power
      }
    }
  }
}
if {$met5_power == 0} {
  lappend layer_faults "no met5 power straps"
}
if {[llength $layer_faults] == 0} {
  result PASS layers "signals up to met4, $met5_power met5 power straps"
} else {
  result FAIL layers [join [lrange $layer_faults 0 9] "; "]
}

# SRAM address and mask drivers
set driver_faults {}
set farthest 0.0
set driven 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend driver_faults "[$inst getName]/$pin unconnected"
      continue
    }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || ![regexp {__buf_(8|12|16)$} [[[$driver getInst] getMaster] getName]] || $loads != 1} {
      lappend driver_faults "[$inst getName]/$pin has no strong driver of its own"
      continue
    }
    # Measure from the pin centre to the nearest edge of the driver cell
    set a [$iterm getBBox]
    set b [[$driver getInst] getBBox]
    set x [expr {([$a xMin] + [$a xMax]) / 2}]
    set y [expr {([$a yMin] + [$a yMax]) / 2}]
    set dx [um [expr {max([$b xMin] - $x, 0, $x - [$b xMax])}]]
    set dy [um [expr {max([$b yMin] - $y, 0, $y - [$b yMax])}]]
    set distance [expr {hypot($dx, $dy)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 10.0} {
      lappend driver_faults [format "%s/%s driver %.1f um away" [$inst getName] $pin $distance]
    }
    incr driven
  }
}
if {$driven == 0 && [llength $driver_faults] == 0} {
  result FAIL drivers "no SRAM address or mask pins found"
} elseif {[llength $driver_faults] == 0} {
  result PASS drivers [format "%d address and mask pins, each with its own buf_8 to buf_16, farthest %.1f um" $driven $farthest]
} else {
  result FAIL drivers "[join [lrange $driver_faults 0 9] {; }] ([llength $driver_faults] in all)"
}

# Scan chains
# Trace each chain from scan_in through the scan data pins, across buffers,
# to scan_out, and check the domain of every flip-flop on it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match *clkp_* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]
}

# A cell with one signal input and one output, such as a buffer or a delay
proc single_stage {inst} {
  if {[[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# The scan data pins and output ports that a net reaches through buffers
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend found $iterm
      } elseif {[single_stage $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set chain_summary {}
set clock_count [dict create core_clk 0 hclk 0]
set on_chain [dict create]
for {set index 0} {$index < 8} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set domain ""
  set last ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index: [llength $loads] next stages after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend chain_faults "chain $index loops at [$flop getName]"
      break
    }
    dict set on_chain [$flop getName] $index
    set port [clock_port [$flop findITerm CLK]]
    if {$domain eq ""} {
      set domain $port
    } elseif {$port ne $domain} {
      lappend chain_faults "chain $index crosses from $domain to $port at [$flop getName]"
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
  }
  if {[dict exists $clock_count $domain]} {
    dict incr clock_count $domain
  } else {
    lappend chain_faults "chain $index on clock '$domain'"
  }
  lappend chain_summary "$index:$domain:$length"
}

# Every flip-flop is a scan flip-flop on a chain
set off_chain 0
set plain 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {![dict exists $on_chain [$inst getName]]} {
      incr off_chain
    }
  } elseif {[string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {[dict size $on_chain] == 0} {
  lappend chain_faults "no scan flip-flops"
}
if {$off_chain > 0} {
  lappend chain_faults "$off_chain scan flip-flops on no chain"
}
if {$plain > 0} {
  lappend chain_faults "$plain flip-flops without scan"
}
if {[dict get $clock_count core_clk] != 7 || [dict get $clock_count hclk] != 1} {
  lappend chain_faults "[dict get $clock_count core_clk] core_clk and [dict get $clock_count hclk] hclk chains, 7 and 1 expected"
}

# Compare with the stitcher's chain list
if {[info exists ::env(CHECK_SCAN)]} {
  set handle [open $::env(CHECK_SCAN)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line index clock length
    if {"$index:$clock:$length" ni $chain_summary} {
      lappend chain_faults "chain list says $index:$clock:$length, layout has [lindex $chain_summary $index]"
    }
  }
  close $handle
}
if {[llength $chain_faults] == 0} {
  result PASS chains "[dict size $on_chain] flip-flops, chains [join $chain_summary {, }]"
} else {
  result FAIL chains "[join [lrange $chain_faults 0 9] {; }] ([llength $chain_faults] in all)"
}

# Utilization
# Placed standard cells with scan and repair, without taps, fill and
# decap, over the core less the macros and the keep-out. The target is 44%
# in whole percent, so a figure from 43.5% up to 44.5% meets it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {__(tap|fill|decap)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set keepout_core_x [um [expr {max(0, [$core xMax] - $keepout_x1)}]]
set keepout_core_y [um [expr {max(0, [$core yMax] - $keepout_y1)}]]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area - $keepout_core_x * $keepout_core_y}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set text [format "%.2f%% (%.0f um2 of cells over %.0f um2 free), 44%% wanted (43.5%% to 44.5%%)" \
  $utilization $cell_area $free_area]
if {$utilization >= 43.5 && $utilization < 44.5} {
  result PASS utilization $text
} else {
  result FAIL utilization $text
}

if {$failures > 0} {
  puts "CHECK_FLOORPLAN FAIL ($failures items)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"
exit 0
