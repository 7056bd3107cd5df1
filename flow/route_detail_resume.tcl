# Detailed routing resumed from a pass snapshot (make route-detail-resume)
#
# flow/detail_route_pre.tcl has the router write its database after each
# pass. This session loads the snapshot named by DTF_DRT_SNAPSHOT (relative
# to the results folder) with the global route's SDC and then runs the stock
# detailed-route script, whose own load of 5_1_grt.odb is skipped because a
# design is already loaded. The router sees nets that already carry routing
# and reroutes incrementally: in its first three passes it rips up only what
# needs repair, then it goes on with search and repair around the violations.
# Its pass numbers start again from 0. The stock script then checks antennas
# and routing and writes 5_2_route.odb as an uninterrupted run would.
source $::env(SCRIPTS_DIR)/load.tcl
if {![file exists $::env(RESULTS_DIR)/$::env(DTF_DRT_SNAPSHOT)]} {
    error "route_detail_resume: no snapshot $::env(DTF_DRT_SNAPSHOT) in $::env(RESULTS_DIR)"
}
puts "route_detail_resume: from $::env(DTF_DRT_SNAPSHOT)"
load_design $::env(DTF_DRT_SNAPSHOT) 5_1_grt.sdc
source $::env(SCRIPTS_DIR)/detail_route.tcl
