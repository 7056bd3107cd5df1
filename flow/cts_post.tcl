# After the clock tree (POST_CTS_TCL)

# The stage writes its database after each step into cts_steps/ of the
# results, so that a check (the RTL comparison, a density count) can be run
# on any step without running the stage again.
file mkdir $::env(RESULTS_DIR)/cts_steps
proc dtf_step_db {name} {
    write_db $::env(RESULTS_DIR)/cts_steps/4_$name.odb
    utl::info FLW 981 "Step database 4_$name.odb written"
}

source $::env(DTF_FLOW_DIR)/cts_clock.tcl
dtf_step_db clock

# Scan chains re-stitched by clock arrival (see the script)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(DTF_FLOW_DIR)/scan_restitch.tcl
dtf_step_db restitch

# Port budgets follow the tree: the SDC is read again with the clock built,
# and setup and hold are repaired at both corners.
set ::clock_tree_built 1
source $::env(DTF_FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(DTF_FLOW_DIR)/scan_links.tcl
dtf_csr_hold_exception
estimate_parasitics -placement
# Chain-link hold cells go in first, ahead of the slew repair and one
# legalization of both, so that setup is repaired on the placement that
# holds them. Inserted after the setup repair, at their flops' places, the
# 20,734 cells of p8f (15,505 in p8e) moved cells up to 51 um in the last
# legalization, and setup went from -7.3 to -189.1 ps (p8e: -59.9 ps).
source $::env(DTF_FLOW_DIR)/scan_hold.tcl
dtf_step_db scan_hold
repair_clock_nets
# The clock gate clones share their gate's enable net, which now has up to 98
# loads across an engine (892 ps on one NAND2 before buffering). The repair
# aims under the limits by the place stage's margin, because the margin set
# there does not reach this stage's session and the re-stitched scan links
# and scan enable leaves read about 10% slower on routed wires.
set ::env(SLEW_MARGIN) $::env(DTF_PLACE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(DTF_PLACE_SLEW_MARGIN)
repair_design_helper
detailed_placement
dtf_step_db repair_design
estimate_parasitics -placement
# Setup repair skips the last-gasp phase, because the global route stage
# repairs setup again. On the first full run on the current RTL it started
# at -195.6 ps (775 endpoints) and reached -34.3 ps in about 150 iterations,
# then spent its last gasp on single endpoints without changing WNS. Chain
# links have their hold cells by now, and repair_timing takes the rest.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations 100 -skip_last_gasp -verbose
dtf_step_db setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 3000 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
