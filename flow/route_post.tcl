# After global routing (POST_GLOBAL_ROUTE_TCL)

# The stock repair after global routing is off (SKIP_INCREMENTAL_REPAIR): in
# route-6 its slew repair on global-route parasitics ran over 40 minutes and
# was stopped before any timing repair. Slew and capacitance were repaired
# after the tree; here setup and hold are repaired on the global-route
# parasitics with a bounded number of iterations, and the moved cells are
# legalized and their nets routed again, as the stock flow does.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Before repair on global-route parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(DTF_GRT_SETUP_ITERATIONS) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(DTF_GRT_HOLD_ITERATIONS) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "After repair on global-route parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns
