# A database whose one cell has its supply pins on no net
#
# Bad input of eco/finish_round.tcl: a block with one inverter and no global
# connection rule, so that global_connect cannot connect its supply pins and
# the stage must stop. Reads the kit's technology and cell LEFs from the
# machine; writes FINISH_INPUT_DB.

set lef_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $lef_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $lef_dir/lef/sky130_fd_sc_hd.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip finish_round_case]
$block setDefUnits 1000
set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_1] u_inverter]
$inverter setLocation 0 0
$inverter setPlacementStatus PLACED
write_db $::env(FINISH_INPUT_DB)
puts "finish_round_no_supply: wrote $::env(FINISH_INPUT_DB)"
