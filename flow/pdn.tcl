source flow/settings.tcl
source flow/common.tcl
read_libraries
read_db $build_dir/3_scan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring sits between the core and the pads and takes the core supply pads
# of every side. Straps on TopMetal1 and TopMetal2 cross the whole core.
# Its VDD and VSS lines are 10 um wide and run the length of each side, so on
# TopMetal2 they stand at least 5 um apart (the kit's recommended rule TM2.bR:
# lines wider than 5 um with a parallel run over 50 um). Both layers use the
# same spacing, so the ring's corners meet. Ring: 5 + 10 + 5 + 10 = 30 um from
# the core edge, inside the 35 um of ring_space.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_layers
add_pdn_ring -grid core_grid -layers $supply_layers -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAM supplies are upright Metal4 stripes. Metal5 straps cross them and
# reach the TopMetal1 straps above. VDD! covers only the lowest 39 um of each
# macro, so the VDD straps repeat every 25 um to meet it at least once.
define_pdn_grid -name sram_grid -macro -cells [list $bank_master $table_master $return_master] \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 25.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage 4_pdn
