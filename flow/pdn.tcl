source flow/common.tcl
set_thread_count $thread_count

read_db $build/floorplan.odb

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# the met5 straps reach the die edge at one pitch and offset, so that the
# level above continues them, and they are the block's supply pins
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# SRAM rings
# the SRAMs' vccd1 and vssd1 rings on met4 meet the block's met5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# checks
check_power_grid -net VDD
check_power_grid -net VSS
connect_supplies

save_stage pdn
