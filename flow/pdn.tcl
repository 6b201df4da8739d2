# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
source $::env(PLAN_DIR)/plan.tcl
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $::plan straps width] \
  -pitch [dict get $::plan straps pitch] -offset [dict get $::plan straps offset]
# Each strap meets every rail with a via stack through Metal2 to Metal5. At the strap's full width
# the stack took 8 of the 15 upright tracks of its gcell on Metal2 and Metal4, in the very gaps
# where the bands' crossing nets run, so the stacks are held to two cuts across.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# MEMORY GRIDS
# Metal5 straps cross the macros' vertical Metal4 supply pins. VDD! reaches only the lowest 39 um of
# each macro, so the pitch keeps at least two VDD straps over that part in both orientations.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 1.8 -pitch 16.0 -offset 4.0 -spacing 6.2
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
