# Session of the post-route ECO: database, constraints and parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_database 5_route.sdc
# The thread count is a setting of the stage, so that the run repeats
set_thread_count $::env(DTF_ECO_THREADS)
set block [ord::get_db_block]
set eco_start [clock seconds]
proc eco_step {message} {
    utl::info FLW 970 "ECO [expr {[clock seconds] - $::eco_start}] s: $message"
}

# Constraints as after the tree: the flow SDC, with the clock built, and the
# same hold exception between clk and clk_csr as there (cts_post.tcl: with
# both corners in one session, OpenSTA gives clk_csr's fast-corner capture
# the slow corner's latency). Ports into clk_csr registers get their hold
# repair by the port hold step of eco.tcl instead.
set ::clock_tree_built 1
source $::env(DTF_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(DTF_FLOW_DIR)/scan_links.tcl
dtf_csr_hold_exception
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(DTF_FLOW_DIR)/port_padding.tcl
# The port and queue cells' padding guides the ECO's legalization and is no rule of
# the layout: it comes off before the placement is checked and fillers go in
proc dtf_port_padding_clear {} {
    set cleared 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string match {u_stub_binner/u_store/g_port*} $name]
            || [string match {u_seed_buffer/u_write_queue/*} $name]} {
            dpl::set_padding_inst $inst 0 0
            incr cleared
        }
    }
    utl::info FLW 978 "Padding taken off $cleared cells of the store's drain ports and the seed write queue"
}

# The extraction corner is defined just before each extraction and never at
# the start of the session. A database written after define_process_corner
# and before extract_parasitics cannot be read back (ORD-0054): the block's
# extraction control is left with a stray "extracted" byte, so write_db writes
# the extraction fields and read_db skips them.
proc eco_extraction_corner {} {
    define_process_corner -ext_model_index 0 X
}

# The extraction rewrites the database's wires in memory, so no database is
# written after it (eco-route-3)
proc eco_parasitics {name} {
    eco_extraction_corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/$name.spef
    write_spef $spef
    read_spef $spef
}

proc eco_report {title} {
    puts "ECO figures $title:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "max slew violations: [sta::max_slew_violation_count]"
    puts "max capacitance violations: [sta::max_capacitance_violation_count]"
}
