source $::env(PLATFORM_DIR)/pdn.tcl

# SRAM supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

# the core grid does not reach the macros' Metal4 supply pins, so Metal5 stripes cross them
define_pdn_grid -macro -cells {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist} -name {sram} -voltage_domains {CORE} \
  -halo {2.0 2.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {10.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
