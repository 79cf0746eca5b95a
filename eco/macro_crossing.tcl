# Global routes over the SRAMs (sourced by eco_round.tcl)
#
# The SRAMs block met1 to met4, and their LEFs leave li1 open. A global
# route of the round's nets with unlimited capacity takes li1 over a macro
# where that is shortest; the detailed router cannot route li1 there, puts
# the net on met1 over the macro instead, and breaks the macro's
# obstruction (DRC, and wires on the macro's inner met1 in LVS).
#
# mc_keep_out sets the global router's capacity to nothing on li1 to met4
# over each macro less its edge of mc_edge_um, one global-route cell, which
# holds the macro's pins, before the round's incremental route.
# mc_crossing lists the nets among those given that have a guide on li1 to
# met4 reaching more than mc_edge_um into a macro; guides within mc_edge_um
# of one of the net's own macro pins are its way into that pin.

set ::mc_layers {li1 met1 met2 met3 met4}
set ::mc_edge_um 7.0

proc mc_macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc mc_keep_out {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [mc_macro_boxes $block]
  foreach entry $boxes {
    lassign $entry name x1 y1 x2 y2
    set area [list [expr {double($x1) / $dbu + $::mc_edge_um}] [expr {double($y1) / $dbu + $::mc_edge_um}] \
                   [expr {double($x2) / $dbu - $::mc_edge_um}] [expr {double($y2) / $dbu - $::mc_edge_um}]]
    foreach layer $::mc_layers {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
  return [llength $boxes]
}

# Returns a dict: net name -> "macro layer" of its first guide over a macro
proc mc_crossing {block nets} {
  set dbu [$block getDbUnitsPerMicron]
  set edge [expr {round($::mc_edge_um * $dbu)}]
  set boxes [mc_macro_boxes $block]
  set crossing {}
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin [$iterm getBBox]
        lappend pins [list [expr {[$pin xMin] - $edge}] [expr {[$pin yMin] - $edge}] \
                           [expr {[$pin xMax] + $edge}] [expr {[$pin yMax] + $edge}]]
      }
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $::mc_layers} {
        continue
      }
      set box [$guide getBox]
      set access 0
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        if {[$box xMax] >= $px1 && [$box xMin] <= $px2 && [$box yMax] >= $py1 && [$box yMin] <= $py2} {
          set access 1
        }
      }
      if {$access} {
        continue
      }
      foreach entry $boxes {
        lassign $entry name x1 y1 x2 y2
        if {[$box xMax] > $x1 + $edge && [$box xMin] < $x2 - $edge
            && [$box yMax] > $y1 + $edge && [$box yMin] < $y2 - $edge} {
          dict set crossing [$net getName] "$name $layer"
          break
        }
      }
      if {[dict exists $crossing [$net getName]]} {
        break
      }
    }
  }
  return $crossing
}
