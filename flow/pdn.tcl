# Power grid of ofdm_ilv

source flow/setup.tcl
load_stage 2_floorplan

# Join the supply pins
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
# Rails on met1 meet met4 straps every 27.14 um (59 sites), and met5 straps every 27.2 um (10 rows) cross the whole
# core, macros included. The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# Each SRAM's supply ring has met4 sides on its left and right edges, which the met5 straps cross.
define_pdn_grid -name sram -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Check the grid
foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $build/3_pdn.$net.errors
}

save_stage 3_pdn
