# Nets with guides over an SRAM, for eco/macro_crossing.tcl
#
# A block with one 256x32 SRAM at (100 um, 100 um) and three nets with
# guides: 'over' has an li1 guide across the macro's middle, as an
# unlimited-capacity global route gave; 'access' has a met3 guide on its
# own pin of the macro; 'ring' has a met2 guide within the macro's edge
# row. mc_crossing must list 'over' alone. Reads the kit's technology, cell
# and SRAM LEFs from the machine; prints one line for each net and stops
# with an error where the list is not as expected.

set lef_dir $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $lef_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $lef_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $lef_dir/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
source [file join $::env(HEATHER_ROOT) eco macro_crossing.tcl]

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip macro_crossing_case]
$block setDefUnits 1000
set dbu [$block getDbUnitsPerMicron]
set macro [odb::dbInst_create $block [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8] u_macro]
$macro setLocation [expr {100 * $dbu}] [expr {100 * $dbu}]
$macro setPlacementStatus FIRM
set box [$macro getBBox]
set x1 [$box xMin]
set y1 [$box yMin]
set x2 [$box xMax]
set y2 [$box yMax]
set mid_y [expr {($y1 + $y2) / 2}]
set gcell [expr {round(6.9 * $dbu)}]

proc case_guide {net layer xa ya xb yb} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $xa $ya $xb $yb] 0
}

# 'over': li1 from the left of the macro to its right, at mid height
set over [odb::dbNet_create $block over]
case_guide $over li1 [expr {$x1 - $gcell}] $mid_y [expr {$x2 + $gcell}] [expr {$mid_y + $gcell}]

# 'access': the macro's din0[0] pin and a met3 guide one global-route cell
# round it, which reaches further into the macro than its edge row
set access [odb::dbNet_create $block access]
set pin [$macro findITerm {din0[0]}]
$pin connect $access
set pin_box [$pin getBBox]
case_guide $access met3 [expr {[$pin_box xMin] - $gcell}] [expr {[$pin_box yMin] - $gcell}] \
  [expr {[$pin_box xMax] + $gcell}] [expr {[$pin_box yMax] + $gcell}]

# 'ring': met2 along the macro's lower edge, within its edge row
set ring [odb::dbNet_create $block ring]
case_guide $ring met2 [expr {$x1 - $gcell}] [expr {$y1 - $gcell}] [expr {$x2 + $gcell}] [expr {$y1 + $gcell / 2}]

set crossing [mc_crossing $block [list $over $access $ring]]
set missed 0
foreach {name expected} {over 1 access 0 ring 0} {
  set found [dict exists $crossing $name]
  puts "macro_crossing_case: $name [expr {$found ? "listed ([dict get $crossing $name])" : "not listed"}],\
    [expr {$expected ? "listed" : "not listed"}] expected"
  if {$found != $expected} {
    incr missed
  }
}
if {$missed > 0} {
  error "macro_crossing_case: $missed nets not as expected"
}
puts "macro_crossing_case: ok"
