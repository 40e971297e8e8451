# SUPPLY NETS

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# met1 rails, vertical met4 straps wherever rows run (bands, channels and
# corridor), and horizontal met5 straps over the whole L. The met5 straps are
# the block's supply pins, where the SoC's straps land.
# A met4 strap and the via stacks down to the rails under it take about five
# vertical tracks of each 6.9 um routing cell they cross. The straps stand
# 54.28 um apart, twice the first pitch, because the drop at 27.14 um was 0.04%
# against 3% and the corridor at the notch's corner ran out of vertical tracks.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID

# The met5 straps cross the SRAMs and drop through via4 onto their met4
# vccd1 and vssd1 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -orient {R0 MX MY R180} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
