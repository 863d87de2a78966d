# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, supply pins on TopMetal1

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The Metal5 pitch leaves a strap of each supply over every SRAM's VDD!
# band (47 um tall), so the same straps feed the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 37.8 -offset 9.45 -spacing 17.3
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: their Metal4 supply pins meet the Metal5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
