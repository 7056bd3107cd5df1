# Routing of the post-route ECO (stage eco_route)
#
# The nets of eco_placed.odb without wires are routed here, in a session of
# its own. The global router's incremental mode, started in a session that
# read the routed database, ran over 60 minutes on the 16,203 nets of the
# first trial (eco-1) and was stopped. A full global route of this block
# takes about 16 minutes with pin access (route-7) and gives guides to every
# net; the detailed router keeps the wires of the nets that have them and
# routes the rest.
#
# The result is written as 6_1_fill.odb and 6_1_fill.sdc, where the stock
# final stage would put its density-fill copy of 5_route.odb (this platform
# has no density fill), so the stock final report, netlist and GDS follow it.

set eco_database eco_placed.odb
source $::env(DTF_FLOW_DIR)/eco_session.tcl

# The detailed router finds pin access itself; a separate pin_access run
# (eco-route-1) only doubled that work, 12 minutes each

# Overflow left by the global router is reported and left to the detailed
# router, rather than stopping the stage after the repair
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    {*}[env_var_or_empty GLOBAL_ROUTE_ARGS] -allow_congestion
eco_step "global route done"

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Nets that were not changed can lose their pin access to a moved or new
# neighbour, and the router then stops (DRT-1231). Their wires are taken off
# and they are routed again with the rest, at most twice.
proc lost_access_nets {log} {
    set nets {}
    foreach line [split $log "\n"] {
        if {[regexp {No access point for (\S+)/(\S+) } $line -> inst_name term_name]} {
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "ECO: no instance $inst_name in the access report"
            }
            set net [[$inst findITerm $term_name] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1 {*}$route_args
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set lost [lost_access_nets $route_log]
    if {$attempt > 2 || [llength $lost] == 0} {
        error "ECO: detailed route failed: $message"
    }
    eco_step "detailed route stopped: [llength $lost] nets lost pin access, routed again"
    global_route -start_incremental -allow_congestion
    foreach net $lost {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$attempt.rpt
}
eco_step "detailed route done"
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

# Fillers go into every gap, the port cells' padding included
dtf_port_padding_clear
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

# Written before the figures, because the extraction rewrites the wires
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$::env(DTF_ECO_REPORT_AFTER)} {
    eco_parasitics 5_5_eco_after
    eco_report "after the ECO"
}

# The SDC last, so that a stage that stopped leaves no whole result
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_step "written"
