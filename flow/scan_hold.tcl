# Hold on shift paths, in rounds (sourced by cts_post.tcl)
#
# Nearly every hold miss after the tree is a chain link: a flop's QN straight
# into the next flop's SI, with the fast corner's uncertainty, hold time and
# margin against one clock-to-output. repair_timing fixes one endpoint at a
# time and slowed to about 35 a minute over 7,500 of them (cts-4), so the
# links get delay buffers here, all of a round at once, with the count taken
# from each SI pin's fast-corner hold slack. repair_timing then takes the
# rest. A trial on the location-stitched chains (17,248 SI pins under the
# target) needed one round and 39,424 buffers, in 146 s.
#
# SI pins are timed at one cycle for setup, as sign-off's func mode times
# them (scan_links.tcl). Each link gets no more cells than its setup slack
# (the worse corner's, which is the slow one) leaves room for, at
# DTF_HOLD_BUFFER_SLOW ps a cell with DTF_HOLD_SETUP_RESERVE ps kept back.
# The fast corner reads the clk_csr latency of the slow one up to the
# divider (scan_links.tcl), so it can ask for more delay on a link from a
# clk_csr register than either corner alone needs. A link that the bound
# leaves short of hold goes to repair_timing -hold, which does not trade
# setup for hold.

set block [ord::get_db_block]
set hold_buffer [[ord::get_db] findMaster $::env(DTF_HOLD_BUFFER)]
set step $::env(DTF_HOLD_STEP)
set target [expr {$::env(HOLD_SLACK_MARGIN) + 1.0}]
set slow_delay $::env(DTF_HOLD_BUFFER_SLOW)
set reserve $::env(DTF_HOLD_SETUP_RESERVE)
set added 0

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set links {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/SI]
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $target} {
            lappend links [list $inst $slack [get_property $pin slack_max]]
        }
    }
    utl::info FLW 965 "Shift hold round $round: [llength $links] SI pins under $target ps"
    if {[llength $links] == 0} {
        break
    }
    set added_before $added
    set bounded 0
    set left_short 0

    foreach link $links {
        lassign $link inst slack setup
        set count [expr {min(16, int(ceil(($target - $slack) / $step)))}]
        if {![string is double -strict $setup]} {
            utl::error FLW 969 "No setup slack on [$inst getName]/SI"
        }
        set room [expr {max(0, int(floor(($setup - $reserve) / $slow_delay)))}]
        if {$room < $count} {
            set count $room
            incr bounded
        }
        if {$count == 0} {
            incr left_short
            continue
        }
        set si [$inst findITerm SI]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        for {set n 0} {$n < $count} {incr n} {
            set buffer [odb::dbInst_create $block $hold_buffer scan_hold_$added]
            set net [odb::dbNet_create $block scan_hold_${added}_net]
            [$buffer findITerm A] connect [$si getNet]
            [$buffer findITerm Y] connect $net
            $si disconnect
            $si connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    utl::info FLW 959 "Shift hold round $round: [expr {$added - $added_before}] delay cells; $bounded links bounded by setup slack, $left_short of them with no cell"
    if {$added == $added_before} {
        break
    }
}
utl::info FLW 966 "Shift hold: $added delay buffers on SI pins"
