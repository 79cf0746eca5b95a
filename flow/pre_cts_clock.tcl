# Clock roots and clock gates before the tree

source [file join $::env(HEATHER_ROOT) flow tie_padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the areas that take no cell: macros with their halo, and hard
# placement blockages (the PLL keep-out)
set halo [expr {round(($::env(MACRO_HALO) + 2) * $dbu)}]
set ::no_cell_areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::no_cell_areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::no_cell_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::core_area [$block getCoreArea]

# Move a point out of every area that takes no cell, to the nearest edge,
# and into the core
proc free_point {x y} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach area $::no_cell_areas {
      lassign $area x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
        set moved 1
      }
    }
    set x [expr {max([$::core_area xMin], min([$::core_area xMax], $x))}]
    set y [expr {max([$::core_area yMin], min([$::core_area yMax], $y))}]
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Put a root buffer at each clock pin
# The placer leaves the core_clk loads in the centre, about 1.5 mm from the
# pin beside the keep-out, and the port's driver then sees the whole trunk.
# The buffer sits in the rows under the pin, so the tree is built from
# there. Its source type is kept as netlist, since the tree builder skips
# a net that a clock buffer of its own already drives.
set root_master sky130_fd_sc_hd__clkbuf_16
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$::core_area yMax] - 4 * $dbu}]] x y
  insert_buffer -buffer_cell $root_master -net [[$bterm getNet] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [get_full_name $clock]_root_buffer -net_name [get_full_name $clock]_root
  set root [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $root setSourceType NETLIST

  # Keep the buffer's and the net's names apart, since a Verilog netlist
  # cannot hold an instance and a net of the same name
  $root rename [get_full_name $clock]_root_buffer
  [[$root getFirstOutput] getNet] rename [get_full_name $clock]_root
  puts "pre_cts_clock: root buffer for [get_full_name $clock] at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# Split the registers of each clock gate into groups within reach
# The registers that share an enable can lie millimetres apart, so no
# single gate position serves them all. A group starts at the register
# farthest from the centroid of those left and takes every register within
# reach of it.
proc register_groups {sinks reach} {
  set left $sinks
  set groups {}
  while {[llength $left] > 0} {
    set x_sum 0.0
    set y_sum 0.0
    foreach sink $left {
      set x_sum [expr {$x_sum + [lindex $sink 1]}]
      set y_sum [expr {$y_sum + [lindex $sink 2]}]
    }
    set x_mean [expr {$x_sum / [llength $left]}]
    set y_mean [expr {$y_sum / [llength $left]}]
    set seed [lindex $left 0]
    set far -1.0
    foreach sink $left {
      set distance [expr {abs([lindex $sink 1] - $x_mean) + abs([lindex $sink 2] - $y_mean)}]
      if {$distance > $far} {
        set far $distance
        set seed $sink
      }
    }
    set group {}
    set rest {}
    foreach sink $left {
      if {abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]) <= $reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set left $rest
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
}

# Give each group its own clock gate at the centre of its registers
# The original gate keeps the largest group and clones take the others.
# Every gate becomes sdlclkp_4 (dlclkp_4), which drives the wire to its
# subtree root with a sharp edge. The tree builder roots each gated tree at
# the centre of the registers' box, so the gate goes there.
set gate_reach [expr {round(300 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
set moves {}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  regsub {_[0-9]+$} [[$gate getMaster] getName] _4 strong_name
  set strong [[ord::get_db] findMaster $strong_name]
  $gate swapMaster $strong
  set part 0
  foreach group [register_groups $sinks $gate_reach] {
    if {$part == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block $strong "[$gate getName]_clone$part"]
      set target_net [odb::dbNet_create $block "[$net getName]_clone$part"]
      $target_net setSigType [$net getSigType]
      foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$target findITerm $name] connect [$iterm getNet]
        }
      }
      [$target findITerm GCLK] connect $target_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $target_net
      }
      incr clones
    }
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    lassign [free_point [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] x y
    if {$part == 0} {
      set box [$gate getBBox]
      lappend moves [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    }
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr part
  }
}
set moves [lsort -real $moves]
puts [format "pre_cts_clock: %d clock gates, %d clones, gates moved by %.0f um (median) to %.0f um" \
  [llength $gates] $clones [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# Buffer the enables that now reach several gates
source [file join $::env(HEATHER_ROOT) flow dont_use.tcl]
estimate_parasitics -placement
repair_design

# Legalize the gates, clones and root buffers
detailed_placement
check_placement -verbose
