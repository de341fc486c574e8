# supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on TopMetal1
# rail vias are stacked two columns wide, so that each stack blocks few Metal2 and Metal4 tracks. Each net repeats
# every 37.8 um on Metal5 and every 50.4 um on TopMetal1, finer than the 60 um SRAM channels, because the grid generator
# cannot join the rails of a channel that no strap of the net crosses (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 37.8 -spacing 17.3 -offset 9.45 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -spacing 21.2 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins on Metal4, crossed by the core's Metal5 straps
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary -halo {4 4 4 4}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
