# Detailed-route snapshots (PRE_DETAIL_ROUTE_TCL)
#
# At this size detailed routing takes longer than one working session: p9's
# route-11 was stopped after 5 h 15 min in pass 23 with 130 violations. The
# router writes its whole database after every pass that leaves violations
# (drt_iter<pass>.odb in a folder of its own per run under drt_snapshots in
# the results folder, named by the run's start in seconds), so that a
# run that is stopped can go on from its last pass with
# `make route-detail-resume` (flow/route_detail_resume.tcl) instead of
# starting again from the global route. The snapshots are scratch files of
# the run and are not stage results: the route stage's results stay
# 5_2_route.odb and 5_route.odb as in the stock flow.
set dtf_snapshot_dir $::env(RESULTS_DIR)/drt_snapshots/[clock seconds]
file mkdir $dtf_snapshot_dir
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $dtf_snapshot_dir
puts "detail_route_pre: a database after each detailed-route pass in $dtf_snapshot_dir"

# A report of the violations after every pass, where the stock script writes
# one every fifth pass: the router's arguments are those of the stock
# script (flow/scripts/detail_route.tcl of the flow), built the same way,
# with the report step at 1. Where the counts of a run that does not
# converge lie is read from these reports.
set dtf_drt_args ""
foreach {name flag has_arg} {
    dbProcessNode -db_process_node 1
    OR_SEED -or_seed 1
    OR_K -or_k 1
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    DISABLE_VIA_GEN -disable_via_gen 0
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
} {
    append_env_var dtf_drt_args $name $flag $has_arg
}
append dtf_drt_args " -verbose 1"
set ::env(DETAILED_ROUTE_ARGS) [concat $dtf_drt_args {-drc_report_iter_step 1}]
puts "detail_route_pre: detailed_route arguments $::env(DETAILED_ROUTE_ARGS)"
