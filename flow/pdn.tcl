# supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# met4 straps stop at the macros' halos and at the bands' blockages, and met5 runs over all
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# macro rings joined from met5
define_pdn_grid -name sram_grid -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo $halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
