# Power grid

# Connect cells and macros to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on met1, met4 stripes wherever the channels leave room, met5 straps
# across the whole block, including over the macros.
# The met4 stripes of each supply stand 54.28 um apart, so that a stripe
# of either supply comes every 27.14 um. Each stripe takes about three met4
# tracks, and the via stack under it blocks four met2 tracks and a met3
# track beside every rail of its supply. At half this pitch the grid
# dropped 0.43% at sign-off against the 3% limit (run r2), and a global
# route of r2's database after the tree overflowed by 5,057 tracks; with
# the grid rebuilt at this pitch the same route overflowed by 2,894, with
# 9% more met2 and met4 capacity, and the grid's own drop analysis (feed
# on the straps, tt) rose from 1.03% to 1.29% on VDD and from 1.13% to
# 1.24% on VSS.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAM supply pins
# Their vccd1 and vssd1 rings run north-south on met4 along both side edges,
# so the met5 straps that cross them take vias there.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
