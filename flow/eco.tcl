# Post-route ECO (stage eco, after route, before final)
#
# On the routed database, with parasitics extracted from its wires, this
# repairs slew, capacitance and fanout, then setup and hold, legalizes only
# the cells that were added or resized (every other cell is locked), takes the
# wires off every net whose pins changed, and writes eco_placed.odb, whose
# changed nets eco_route.tcl then routes. Filler cells come out before the
# repair and go back after routing.
#
# Why: the first whole sign-off run (signoff-1, on route-7) found slew over
# the 70 ps limit at 10,522 pins at the slow corner. The flow repairs slew
# after the tree on placement estimates, and not after routing: 4,335 of the
# pins are scan enables of clock gates and flops on buffered scan_en
# branches, about 1,240 nets are driven by a scan flop's QN over a long
# chain link, and one tie cell drives 78 pins. It also found setup at -91.8
# ps and a hold miss on one scan input into a clk_csr register, which the
# flow's hold repair does not see (see the port hold step below).

set eco_database 5_route.odb
source $::env(DTF_FLOW_DIR)/eco_session.tcl

# Parasitics of the routed database, extracted in a session of its own
# (eco_extract.tcl), because the extraction rewrites the wires that this
# session writes out
read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
eco_report "before the ECO"

# Snapshot: each instance's master and place, and each net's pins
eco_step "snapshot"
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before_nets [$net getName] [net_pins $net]
}

# Clock pins over the clock slew limit
# This step reads the timing before any cell is added or removed.
# repair_design leaves clock nets alone, and the tree stage sizes the tree on
# estimated wires: on p8i's tree the seed buffer SRAM's clock pin read 68.2
# ps against 50 ps, at the end of a 71 um branch (cts-9). Here every clock
# pin is read on the extracted wires, all at once. The clock pins are found
# by a walk in odb from the clk port and from clk_csr's source through
# buffers, inverters and clock gates' clock inputs. Their slews come from one
# check of the whole design with the design's slew limit lowered to
# DTF_ECO_CLOCK_SLEW ps and set back to the SDC's DTF_ECO_SLEW_LIMIT after it:
# the SDC's clock-path limit of 50 ps does not reach OpenROAD's check, which
# gave clock pins the design's 70 ps (probe on route-7's routed database).
# Where a clock net has a load over the lowered limit, its driver, if a
# buffer or an inverter, takes the next larger cell of its family, one size
# a round, for at most DTF_ECO_CLOCK_ROUNDS rounds.
# On route-7's database (eco-smoke) a walk of the clock nets by get_pins and
# get_cells -of_objects with a direction filter ended in a segmentation
# fault in the pin direction lookup, and one-pin slew queries took about 9
# ms each, about 7 minutes a round for the tree's loads.
proc report_name {iterm} {
    # OpenSTA's reports leave out the escapes of odb's names
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc clock_loads {} {
    set nets [list [[$::block findBTerm clk] getNet]]
    foreach source [get_property [get_clocks clk_csr] sources] {
        set iterm [sta::sta_to_db_pin $source]
        if {$iterm eq "NULL" || $iterm eq ""} {
            utl::error FLW 973 "clk_csr's source [get_full_name $source] is not a cell pin"
        }
        lappend nets [$iterm getNet]
    }
    set loads [dict create]
    set visited [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            dict set loads [report_name $iterm] $iterm
            set master [[$iterm getInst] getMaster]
            set follow [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]] ||
                              [string match CKINV* [$master getName]] ||
                              ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")}]
            if {!$follow} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $loads
}
set clock_load_pins [clock_loads]
eco_step "clock loads: [dict size $clock_load_pins]"
proc clock_slew_violators {} {
    set_max_transition $::env(DTF_ECO_CLOCK_SLEW) [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $::env(DTF_ECO_SLEW_LIMIT) [current_design]
    # Rows are: pin, limit, slew, slack and (VIOLATED); the pin's worst slew
    # over the scenes is kept, for clock loads only
    set violators [dict create]
    set rows 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} \
                  $line -> pin limit slew slack]} {
            continue
        }
        incr rows
        if {![dict exists $::clock_load_pins $pin]} {
            continue
        }
        if {![dict exists $violators $pin] || [dict get $violators $pin] < $slew} {
            dict set violators $pin $slew
        }
    }
    set lines [regexp -all -line {\(VIOLATED\)} $text]
    if {$lines != $rows} {
        utl::error FLW 971 "clock slew check: $lines violation lines, $rows parsed"
    }
    return $violators
}
# Clock nets over the lowered limit: net name and worst load slew
proc clock_nets_over {violators} {
    set nets [dict create]
    dict for {name slew} $violators {
        set net [[dict get $::clock_load_pins $name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set key [$net getName]
        if {![dict exists $nets $key] || [dict get $nets $key] < $slew} {
            dict set nets $key $slew
        }
    }
    return $nets
}
# The one instance pin that drives a net, or NULL
proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    return [lindex $drivers 0]
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc size_family {name} {
    regsub {x[0-9]+[a-z]*(_ASAP7)} $name {x#\1} family
    return $family
}
proc next_size {lib_cell} {
    set family [size_family [get_name $lib_cell]]
    if {$family eq [get_name $lib_cell]} {
        return ""
    }
    set area [get_property $lib_cell area]
    set best ""
    foreach candidate [get_lib_cells */[string map {# *} $family]] {
        if {[size_family [get_name $candidate]] ne $family} {
            continue
        }
        set candidate_area [get_property $candidate area]
        if {$candidate_area > $area && ($best eq "" || $candidate_area < [get_property $best area])} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        return ""
    }
    # The name's first lib cell, as for the driver
    return [lindex [get_lib_cells */[get_name $best]] 0]
}
set clock_resized 0
set clock_over {}
for {set round 0} {$round < $::env(DTF_ECO_CLOCK_ROUNDS)} {incr round} {
    set clock_over [clock_nets_over [clock_slew_violators]]
    eco_step "clock round $round: [dict size $clock_over] clock nets with a load over $::env(DTF_ECO_CLOCK_SLEW) ps"
    set resized_this_round 0
    dict for {net_name worst} $clock_over {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            puts "  clock net $net_name at $worst ps has no single driver cell"
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            puts "  clock net $net_name at $worst ps: driver [$inst getName] is a $master"
            continue
        }
        # One lib cell a corner has this name: the first is the slow one
        set lib_cell [lindex [get_lib_cells */$master] 0]
        set bigger [next_size $lib_cell]
        if {$bigger eq ""} {
            puts "  clock net $net_name at $worst ps: $master is the largest of its family"
            continue
        }
        puts "  clock net $net_name at $worst ps: [$inst getName] $master -> [get_name $bigger]"
        replace_cell [sta::find_instance [$inst getName]] $bigger
        incr resized_this_round
    }
    incr clock_resized $resized_this_round
    if {$resized_this_round == 0} {
        break
    }
}
eco_step "clock drivers sized up: $clock_resized"

# A clock net with one load that is still over the limit after the sizing
# gets a repeater at that load, a cell like its driver. This is the seed
# buffer SRAM's case: its BUFx16f stands halfway along a 71 um branch, and a
# BUFx24 in its place took the pin from 68.1 to 66.0 ps only (probe on p8i's
# tree). The repeater adds its own delay to that clock, about 15 ps at SS,
# which the setup and hold repair below then see.
set repeaters 0
if {$::env(DTF_ECO_CLOCK_ROUNDS) > 0} {
    set clock_over [clock_nets_over [clock_slew_violators]]
    eco_step "after sizing: [dict size $clock_over] clock nets with a load over $::env(DTF_ECO_CLOCK_SLEW) ps"
}
dict for {net_name worst} $clock_over {
    set old_net [$block findNet $net_name]
    set loads [net_loads $old_net]
    set driver [net_driver $old_net]
    if {[llength $loads] != 1 || $driver eq "NULL"} {
        continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $driver_master]} {
        continue
    }
    set load_iterm [lindex $loads 0]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] eco_clock_repeater_$repeaters]
    set new_net [odb::dbNet_create $block eco_clock_repeater_${repeaters}_net]
    $new_net setSigType CLOCK
    [$repeater findITerm A] connect $old_net
    [$repeater findITerm Y] connect $new_net
    $load_iterm disconnect
    $load_iterm connect $new_net
    set box [$load_iterm getBBox]
    $repeater setLocation [$box xMin] [$box yMin]
    $repeater setPlacementStatus PLACED
    puts "  clock net $net_name: [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName] at $worst ps gets repeater eco_clock_repeater_$repeaters ($driver_master)"
    incr repeaters
}
eco_step "clock repeaters at single loads: $repeaters"

remove_fillers

# Tie cells with many loads
# A tie cell's output is a net like any other to the slew check, and
# repair_design leaves tie nets alone: each load past the first few gets a
# tie cell of its own, placed at the load.
set tie_limit $::env(DTF_ECO_TIE_LOADS)
set ties_added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] <= $tie_limit} {
            continue
        }
        set output [[$iterm getMTerm] getName]
        foreach load [lrange $loads $tie_limit end] {
            set tie [odb::dbInst_create $block $master eco_tie_$ties_added]
            set net [odb::dbNet_create $block eco_tie_${ties_added}_net]
            [$tie findITerm $output] connect $net
            $load disconnect
            $load connect $net
            $tie setLocation {*}[[$load getInst] getLocation]
            $tie setPlacementStatus PLACED
            incr ties_added
        }
    }
}
eco_step "tie cells added: $ties_added"

# Slew, capacitance and fanout, with a margin under the SDC's limits, off
# the critical paths
# The slew repair is not timing-driven: on p8i's global route it took setup
# from -110.3 to -201.4 ps (cts-9). The nets of the paths under
# DTF_ECO_SLEW_PROTECT ps of setup slack are held for it, as in the route
# stage (route_post.tcl).
set held_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(DTF_ECO_SLEW_PROTECT) \
                      -group_path_count $::env(DTF_ECO_SLEW_PROTECT_PATHS) -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
            dict set held_nets [get_full_name $net] $net
        }
    }
}
set held_nets [dict values $held_nets]
eco_step "slew repair holds [llength $held_nets] nets of the paths under $::env(DTF_ECO_SLEW_PROTECT) ps"
if {[llength $held_nets] > 0} {
    set_dont_touch $held_nets
}
repair_design -slew_margin $::env(DTF_ECO_SLEW_MARGIN) -cap_margin $::env(DTF_ECO_SLEW_MARGIN) -verbose
if {[llength $held_nets] > 0} {
    unset_dont_touch $held_nets
}
eco_step "repair_design done"

# Setup, then hold, bounded as on the global-route parasitics: the share of
# endpoints is DTF_ECO_SETUP_TNS, since each one in it gets a pass after the
# iterations run out
repair_timing -setup -repair_tns $::env(DTF_ECO_SETUP_TNS) \
    -max_iterations $::env(DTF_ECO_SETUP_ITERATIONS) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(DTF_ECO_HOLD_ITERATIONS) -verbose
eco_step "repair_timing done"

# Port hold into clk_csr registers
# Inputs are timed from clk (at its mean arrival), so their paths into
# clk_csr registers fall under the hold exception above, which comes off for
# this step. signoff-1 found scan_in[29] into a csr register's scan input at
# -38.2 ps at SS and -8.8 ps at FF. The slow corner alone gives clk_csr its
# own latency, so those paths are read there, and each one under the margin
# gets a delay buffer at its endpoint, one round at a time. The fast corner
# is not read here, since it carries the slow latency and would over-repair.
dtf_csr_hold_exception_off
set hold_buffer [[ord::get_db] findMaster $::env(DTF_HOLD_BUFFER)]
set csr_ends [get_pins -of_objects [all_registers -clock clk_csr -cells] -filter "direction == input"]
set port_buffers 0
for {set round 0} {$round < $::env(DTF_ECO_PORT_HOLD_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes slow -from [all_inputs] -to $csr_ends \
                   -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 1000 -endpoint_path_count 1]
    puts "Port hold round $round: [llength $paths] paths into clk_csr registers under $::env(HOLD_SLACK_MARGIN) ps"
    if {[llength $paths] == 0} {
        break
    }
    foreach path $paths {
        set pin [get_property $path endpoint]
        puts "  [get_full_name $pin] [get_property $path slack]"
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set buffer [odb::dbInst_create $block $hold_buffer eco_port_hold_$port_buffers]
        set net [odb::dbNet_create $block eco_port_hold_${port_buffers}_net]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
}
if {$round == $::env(DTF_ECO_PORT_HOLD_ROUNDS)} {
    puts "Port hold: rounds ran out"
}
dtf_csr_hold_exception
eco_step "port hold buffers: $port_buffers"

# Legalize the new and resized cells only
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed_insts $inst
    }
}
eco_step "[llength $changed_insts] instances added or changed, [llength $locked] locked"

# Where the legalizer finds no site for a new or resized cell among the
# locked ones, the locked cells within a radius of it are set free, and the
# legalization runs again, with a larger radius each round. On p8o's routed
# database the clock step's BUFx24 drivers of six store slot subtrees found
# no site this way (DPL-0036, route-9). The cells set free count as changed,
# so the nets of those that move are routed again below.
for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set placement_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set unplaced {}
    foreach {-> name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $placement_log] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO: no instance $name in the legalizer's report"
        }
        lappend unplaced $inst
    }
    if {$round > $::env(DTF_ECO_LEGALIZE_ROUNDS) || [llength $unplaced] == 0} {
        error "ECO: legalization failed: $message"
    }
    set radius [expr {round($::env(DTF_ECO_UNLOCK_RADIUS) * $round * [$block getDbUnitsPerMicron])}]
    set freed 0
    foreach inst $unplaced {
        lassign [$inst getLocation] x y
        set still_locked {}
        foreach other $locked {
            lassign [$other getLocation] ox oy
            if {abs($ox - $x) <= $radius && abs($oy - $y) <= $radius} {
                $other setPlacementStatus PLACED
                lappend changed_insts $other
                incr freed
            } else {
                lappend still_locked $other
            }
        }
        set locked $still_locked
    }
    eco_step "legalization round $round: [llength $unplaced] cells without a site, $freed locked cells within [expr {$::env(DTF_ECO_UNLOCK_RADIUS) * $round}] um set free"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The port cells' padding guided the legalization above. After its second
# round on p8o's routed database, 34 padded cells had a neighbour inside
# their padding (DPL-0011), among locked cells that the route stage placed,
# so the check judges overlaps and sites without it.
dtf_port_padding_clear
check_placement -verbose

# Wires off every net whose pins changed, or whose instances moved or were
# resized
set moved 0
foreach inst $changed_insts {
    set name [$inst getName]
    if {[dict exists $before_insts $name]} {
        set was [dict get $before_insts $name]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$was ne $now} {
            incr moved
        }
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set dirty 0
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        set dirty 1
    } else {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            set now [list [[[$iterm getInst] getMaster] getName] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]
            if {[dict get $before_insts $inst_name] ne $now} {
                set dirty 1
                break
            }
        }
    }
    if {$dirty} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
eco_step "$moved old instances moved or resized; $rerouted nets to route again"

# Routing runs in a session of its own (eco_route.tcl): in this one, pin
# access stopped with a segmentation fault while reading the nets whose wires
# had just been taken off (eco-4)
write_db $::env(RESULTS_DIR)/eco_placed.odb
eco_step "placed database written"
