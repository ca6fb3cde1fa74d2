# The stock flow follows its repair on global-route parasitics with an incremental route,
# which has no rip-up iterations and stopped on an overflow that a full route of the same
# placement clears. The same repair and antenna repair run here instead, each route in full.
repair_design_helper
detailed_placement
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

repair_timing_helper
detailed_placement
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
