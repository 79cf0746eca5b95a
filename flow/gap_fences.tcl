# Fences over the narrow gaps

# Keep every cell but the SRAM drivers out of the row gaps and side channels
# Repair buffers of long nets were legalized into these gaps wherever the
# straight line between their pins crossed a macro, and their nets then
# had to detour round it: the island gap of run d3 carried 568 nets against
# 102 tracks. An exclusive region holds the drivers and taps already there
# and keeps later cells out; the north row's east-end gap stays open for
# the clock root.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout_x1 [expr {[[$block getDieArea] xMax] - round($::env(KEEPOUT_SIZE) * $dbu)}]

# Sort the macros into the south row, the band's ends and the north row
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [dict create south {} ends {} north {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    dict lappend rows south $box
  } elseif {[$box yMin] > $middle} {
    dict lappend rows north $box
  } else {
    dict lappend rows ends $box
  }
}

# Collect the gaps between neighbours, and the row ends at the core edges
# Between the two end macros lies the centre block, which stays open.
set gaps {}
foreach row {south ends north} {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $row]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set west [$core xMin]
  foreach box $boxes {
    if {$row ne "ends" || $west == [$core xMin]} {
      lappend gaps [list $west $y1 [$box xMin] $y2]
    }
    set west [$box xMax]
  }
  if {$row in {south ends}} {
    lappend gaps [list $west $y1 [$core xMax] $y2]
  }
}

# Widen each gap to whole rows, so that no cell lies across its edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_y0 [$core yMin]
set gaps [lmap gap $gaps {
  lassign $gap x1 y1 x2 y2
  list $x1 [expr {$rows_y0 + ($y1 - $rows_y0) / $row_height * $row_height}] \
    $x2 [expr {$rows_y0 + ($y2 - $rows_y0 + $row_height - 1) / $row_height * $row_height}]
}]

# Make one exclusive region of them, with a group of the fixed cells inside
# (SRAM drivers and taps)
# The detailed placer honours a region through its group only.
set region [odb::dbRegion_create $block gap_fence]
$region setRegionType EXCLUSIVE
foreach gap $gaps {
  lassign $gap x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
}
set group [odb::dbGroup_create $region gap_fence]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach gap $gaps {
    lassign $gap x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "gap_fences: [llength $gaps] gaps fenced, $members cells inside"
