# After global routing (POST_GLOBAL_ROUTE_TCL)

# The stock repair after global routing is off (SKIP_INCREMENTAL_REPAIR): in
# route-6 its slew repair on global-route parasitics ran over 40 minutes and
# was stopped before any timing repair. Here slew, setup and hold are
# repaired on the global-route parasitics with bounded effort, the ports into
# clk_csr registers get their hold buffers, and the moved cells are legalized
# and their nets routed again, as the stock flow does.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(DTF_FLOW_DIR)/port_padding.tcl
source $::env(DTF_FLOW_DIR)/scan_links.tcl
proc report_route_figures {title} {
    puts "$title:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "max slew violations: [sta::max_slew_violation_count]"
    puts "max capacitance violations: [sta::max_capacitance_violation_count]"
}
report_route_figures "Before repair on global-route parasitics"

# The global route as routed, before any repair: route_resume.tcl starts
# the repairs below from it in a session of its own (make route-resume)
if {![info exists ::dtf_route_resume]} {
    write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
}

# Slew and capacitance, off the critical paths
# Routed wires add to the placement estimate. Sign-off found 10,522 pins
# over the 70 ps limit at SS on route-7, most of them scan enables and chain
# links within a few ps of it. The tree stage repairs them with the place
# stage's margin on the placement estimate, and this pass takes what routing
# added, on global-route parasitics. A first pass here on the placement
# estimate (9,905 buffers on grt-test) needed an incremental route that ran
# over 30 minutes, so that work moved to the tree stage.
# The slew repair is not timing-driven. On p8i's global route it inserted
# 1,711 buffers and resized 1,172 cells, and setup went from -110.3 to
# -201.4 ps, worst at the stub store's memory data (cts-9). So the nets of
# the paths under DTF_GRT_SLEW_PROTECT ps of setup slack are held for this
# pass, and their slew is left to the setup repair's sizing and to the ECO.
proc dtf_path_nets {slack_max count} {
    set nets [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $slack_max \
                          -group_path_count $count -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            dict set nets [get_full_name $net] $net
        }
    }
    return [dict values $nets]
}
set held_nets [dtf_path_nets $::env(DTF_GRT_SLEW_PROTECT) $::env(DTF_GRT_SLEW_PROTECT_PATHS)]
utl::info FLW 960 "Slew repair holds [llength $held_nets] nets of the paths under $::env(DTF_GRT_SLEW_PROTECT) ps of setup slack"
if {[llength $held_nets] > 0} {
    set_dont_touch $held_nets
}
repair_design -slew_margin $::env(DTF_GRT_SLEW_MARGIN) -cap_margin $::env(DTF_GRT_SLEW_MARGIN) -verbose
if {[llength $held_nets] > 0} {
    unset_dont_touch $held_nets
}
report_route_figures "After slew repair"

# Setup, then hold
# -max_iterations ends an endpoint's passes, but every endpoint within the
# -repair_tns share still gets one pass after it: with 20 % of 1,109
# endpoints p8g's repair ran 214 iterations at 20 to 30 s each against a
# bound of 60. The share here is DTF_GRT_SETUP_TNS.
repair_timing -setup -repair_tns $::env(DTF_GRT_SETUP_TNS) \
    -max_iterations $::env(DTF_GRT_SETUP_ITERATIONS) -skip_last_gasp -verbose
report_route_figures "After setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(DTF_GRT_HOLD_ITERATIONS) -verbose
report_route_figures "After hold repair"
# The repaired cells before the port hold step and the legalization, whose
# session ended in a segmentation fault once (p8j, below)
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb

# Port hold into clk_csr registers
# Inputs are timed from clk, so their paths into clk_csr registers' data pins
# fall under the hold exception set after the tree (scan_links.tcl), and the repair above
# leaves them alone (signoff-1: scan_in[29] into a csr register's scan input
# at -38.2 ps at SS). The exception comes off for this step. Only the slow
# scene gives clk_csr its own latency in this session, so the paths are read
# there, and each endpoint under DTF_GRT_PORT_HOLD_MARGIN gets a delay
# buffer, one round at a time. The fast scene would read the slow latency up
# to the divider and add about 150 ps too much. The margin is wide because
# this session's slow scene is not exact either: on route-7's global route
# it read scan_in[29] at -31.5 ps, a session with the slow corner alone at
# -41.2 ps, and one with the fast corner alone at -20.6 ps.
# The endpoints are timed at one cycle for setup (scan_links.tcl), and a
# buffer goes in only where the endpoint's setup slack less
# DTF_HOLD_SETUP_RESERVE leaves room for it at DTF_HOLD_BUFFER_SLOW ps.
dtf_csr_hold_exception_off
# The incremental route starts before these buffers are made in odb, so that
# it knows their nets when the legalization below moves them
global_route -start_incremental
# The buffers are made in odb, because insert_buffer stopped in the
# detailed placer's legality check (SIGFPE), which is not set up here yet.
set block [ord::get_db_block]
set hold_buffer [[ord::get_db] findMaster $::env(DTF_HOLD_BUFFER)]
set csr_ends [get_pins -of_objects [all_registers -clock clk_csr -cells] -filter "direction == input"]
set port_buffers 0
set port_bounded 0
for {set round 0} {$round < $::env(DTF_GRT_PORT_HOLD_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes slow -from [all_inputs] -to $csr_ends \
                   -slack_max $::env(DTF_GRT_PORT_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1]
    utl::info FLW 938 "Port hold round $round: [llength $paths] paths into clk_csr registers under $::env(DTF_GRT_PORT_HOLD_MARGIN) ps at the slow corner"
    set round_buffers 0
    foreach path $paths {
        set pin [get_property $path endpoint]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup]} {
            utl::error FLW 958 "No setup slack on [get_full_name $pin]"
        }
        puts "  [get_full_name [get_property $path startpoint]] -> [get_full_name $pin] [get_property $path slack] (setup [format %.1f $setup])"
        if {$setup - $::env(DTF_HOLD_SETUP_RESERVE) < $::env(DTF_HOLD_BUFFER_SLOW)} {
            incr port_bounded
            continue
        }
        incr round_buffers
        set iterm [sta::sta_to_db_pin $pin]
        set buffer [odb::dbInst_create $block $hold_buffer port_hold_$port_buffers]
        set net [odb::dbNet_create $block port_hold_${port_buffers}_net]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    if {$round_buffers == 0} {
        break
    }
}
if {$round == $::env(DTF_GRT_PORT_HOLD_ROUNDS)} {
    utl::warn FLW 939 "Port hold: $round rounds ran out with paths left under the margin"
}
dtf_csr_hold_exception
utl::info FLW 967 "Port hold buffers: $port_buffers; $port_bounded path ends left without one by their setup slack"

detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# No figures are read here. On p8j the estimate of global-route parasitics
# after the incremental route stopped with a segmentation fault in
# OpenSTA's parasitics deletion (sta::ConcreteParasitics::deleteParasitics),
# 90 minutes into the stage, and the stage's database was lost. The figures
# after the hold repair above stand for the stage, and the detailed route's
# own report follows.
