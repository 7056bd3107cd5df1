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
