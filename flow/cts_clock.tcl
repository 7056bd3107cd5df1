# Clock hook-up after the tree (sourced by cts_post.tcl)

set block [ord::get_db_block]

# The divider's gate goes back on the clock tree, where its own tree comes
# out level with the clk registers. Fed from the clock port, the clk_csr
# registers arrived 250 ps before the clk registers (498 against 745 ps), so
# the gate is moved to the tree net whose driver's arrival is nearest the
# gate's own arrival plus that difference.
global dtf_divider_clock
lassign [lindex $dtf_divider_clock 0] divider_name root_name
set divider_clock [[$block findInst $divider_name] findITerm CLK]
$divider_clock connect [$block findNet $root_name]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 927 "No register of clock $clock has a clock arrival"
    }
    return [expr {$total / $count}]
}
set gate_arrival [get_property [get_pins $divider_name/CLK] arrival_max_rise]
set wanted [expr {$gate_arrival + [mean_arrival clk] - [mean_arrival clk_csr]}]

set best_net ""
set best_error -1
# Only buffers of the ungated clk tree qualify: their names hold no gated
# net's name (clkbuf_3_1_0_clk, clkbuf_leaf_12_clk_regs, delaybuf_4_clk).
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_(leaf_|regs_)?[0-9_f]*(clk|clk_regs)$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        set error [expr {abs($arrival - $wanted)}]
        if {$best_error < 0 || $error < $best_error} {
            set best_net [$iterm getNet]
            set best_error $error
        }
    }
}
if {$best_net eq ""} {
    utl::error FLW 928 "No clk tree net found for the divider's gate"
}
$divider_clock connect $best_net
utl::info FLW 926 [format "%s/CLK on %s, %.1f ps from the wanted %.1f ps" $divider_name [$best_net getName] $best_error $wanted]

# Clock port buffer
# The port's driver (BUFx2 by the specification) saw the whole wire up to the
# tree's root and a BUFx24 (196 ps of slew at the root's input), so a buffer
# goes right at the pin and takes every load of the port's net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clk_net [[$block findBTerm clk] getNet]
set clk_loads {}
foreach pin [$clk_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend clk_loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
}
set clk_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [ord::dbu_to_microns [expr {([$clk_pin_box xMin] + [$clk_pin_box xMax]) / 2}]]
set clk_y [ord::dbu_to_microns [expr {[[$block getCoreArea] yMin] + 2000}]]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk -load_pins $clk_loads \
    -location [list $clk_x $clk_y] -buffer_name clkbuf_port -net_name clknet_port
utl::info FLW 929 "Clock port buffer clkbuf_port at ($clk_x, $clk_y) takes [llength $clk_loads] loads"

# Clock nets split by location
# Leaf and level nets of the tree, the gated subtrees and the SRAMs' clock
# pins run long enough on M6 for the wire alone to break the 50 ps clock
# slew (12 ohm/um, 0.18 fF/um). Each net whose worst load slew is over
# DTF_CLOCK_SLEW_TARGET gets its loads cut by location into groups of at most
# 8 loads within 30 um, each group behind a buffer at its centroid. Three
# passes take the levels above as well. On the current placement the first
# trial of two passes took the pins over 50 ps from 3,428 to 76.
#
# A leaf net is split as well where its pins spread over more than
# DTF_CLOCK_LEAF_SPAN um, whatever its estimate. The leaves of the seed
# buffer's write queue spread over 50 to 73 um, and the placement estimate
# gave them about 30 ps, but the router took 100 to 170 um of M2 to M5 for
# each of them, and they reached 106 ps in route-7. The target itself is set
# below 50 ps for the same reason: trunk nets estimated at 30 to 50 ps
# reached up to 119 ps there, routed largely on M4 and M5.
proc dtf_split_groups {loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= 8 && $width + $height <= [ord::microns_to_dbu 30.0]} {
        return [list $loads]
    }
    if {[llength $loads] == 1} {
        return [list $loads]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [dtf_split_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
        [dtf_split_groups [lrange $sorted $cut end]]]
}

# Half perimeter of a leaf net's pins, driver included (0 for a net that
# clocks no register)
proc dtf_leaf_span {net} {
    set xs {}
    set ys {}
    set registers 0
    foreach pin [$net getITerms] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK" &&
            ![string match ICG* [[[$pin getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0 || [llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc dtf_worst_load_slew {net} {
    set worst 0.0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set slew [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

set slew_target $::env(DTF_CLOCK_SLEW_TARGET)
set leaf_span [ord::microns_to_dbu $::env(DTF_CLOCK_LEAF_SPAN)]
set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set split_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set offenders {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] &&
            !([string match BUF* $master] && [regexp {^(clkbuf|delaybuf|clksplit)} [$inst getName]])} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set net [$pin getNet]
                if {[dtf_worst_load_slew $net] > $slew_target || [dtf_leaf_span $net] > $leaf_span} {
                    lappend offenders $net
                }
            }
        }
    }
    foreach net $offenders {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                set box [$pin getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend loads [list $pin $x $y]
            }
        }
        # A clock gate that drives a slow net is sized up once as well, except
        # the divider's, which the SDC finds by its cell
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "ICGx2_ASAP7_75t_R" &&
            ![string match *u_clock_divider* [[$driver getInst] getName]]} {
            [$driver getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
        }
        set groups [dtf_split_groups $loads]
        if {[llength $groups] < 2} {
            continue
        }
        foreach group $groups {
            set x 0.0
            set y 0.0
            set pins {}
            foreach load $group {
                lappend pins [lindex $load 0]
                set x [expr {$x + [lindex $load 1]}]
                set y [expr {$y + [lindex $load 2]}]
            }
            # A group of buffers, gates or SRAMs behind a buffer gets a BUFx16f,
            # any other group a BUFx8. Eight BUFx24 inputs and a dummy load held
            # a BUFx8 at 61 ps in a trial on route-7's placement, while two
            # BUFx16f held the divider's ICGx2 at 63 ps.
            set master $split_master
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                foreach pin $pins {
                    set load_master [[$pin getInst] getMaster]
                    if {[$load_master isBlock] || [[$pin getMTerm] getSigType] ne "CLOCK" ||
                        [string match ICG* [$load_master getName]]} {
                        set master $trunk_master
                    }
                }
            }
            # Buffers go in by odb: insert_buffer stopped here on the
            # estimator's state (EST-0104) after the first few
            set buffer [odb::dbInst_create $block $master clksplit_$split_count]
            set branch [odb::dbNet_create $block clknet_split_$split_count]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach pin $pins {
                $pin disconnect
                $pin connect $branch
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            if {[llength $group] == 1 && $driver ne "NULL"} {
                # A lone load gets its buffer halfway along the wire
                set box [[$driver getInst] getBBox]
                set x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
                set y [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
            }
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            incr split_count
        }
    }
    utl::info FLW 936 "Clock split pass $pass: [llength $offenders] nets over $slew_target ps, $split_count buffers so far"
}

# Early leaves to the mean arrival
# The tree builder balances the gated subtrees against the ungated tree only
# coarsely, and the stub and seed input registers stand at the west edge next
# to the root, so that their leaves arrived up to 40 ps before the mean of the
# clk registers (cts-5), against the specification's 30 ps. Every leaf net of
# clk whose registers arrive on average more than DTF_CLOCK_LEAF_EARLY ps
# before the mean, or DTF_CLOCK_PORT_EARLY ps where it clocks a port register
# of stub_*, seed_* or track_*, gets a BUFx12f at its driver, which then drives
# the whole leaf. This is repeated up to three times. Late leaves are left as
# they are.
set port_registers [dict create]
foreach pin [concat [get_fanout -from [get_ports {stub_* seed_*}] -endpoints_only -flat] \
                 [get_fanin -to [get_ports track_*] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
}
set leaves [dict create]
set port_leaves [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict lappend leaves [$net getName] $pin
        if {[dict exists $port_registers [[$iterm getInst] getName]]} {
            dict set port_leaves [$net getName] 1
        }
    }
}
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_count 0
set port_count 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival clk]
    set moved [dict create]
    dict for {net_name pins} $leaves {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        set port_leaf [dict exists $port_leaves $net_name]
        set limit [expr {$port_leaf ? $::env(DTF_CLOCK_PORT_EARLY) : $::env(DTF_CLOCK_LEAF_EARLY)}]
        if {$total / [llength $pins] - $mean >= -$limit} {
            continue
        }
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_count]
        set branch [odb::dbNet_create $block clknet_delay_$delay_count]
        $branch setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $branch
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set moved [$branch getName] $pins
        if {$port_leaf} {
            dict set port_leaves [$branch getName] 1
            incr port_count
        }
        incr delay_count
    }
    utl::info FLW 948 "Early leaves, round $round: [dict size $moved] leaves behind a delay buffer"
    if {[dict size $moved] == 0} {
        break
    }
    set leaves $moved
}
utl::info FLW 949 "Early leaves: $delay_count delay buffers, $port_count of them on port register leaves"

# SRAM clocks
# Each SRAM's clock pin gets a BUFx16f of its own just below the macro, where
# the pin is: the pin takes 25 fF, as much as eleven BUFx24 inputs. That
# buffer hangs on the net of the tree whose arrival puts the SRAM's clock
# DTF_SRAM_CLOCK_EARLY ps ahead of the mean arrival of the registers that
# capture its read data. Hung on the nearest leaf (p8d), the buffer and the
# split below it clocked the SRAMs after those registers, and the read data
# into the engines' stubs_5 registers missed setup by 182.2 ps after the
# tree, against +14.0 ps with ideal clocks. Clocked earlier, the SRAM's input
# paths give up that time, and their hold gains it.
#
# A candidate net is the output of a buffer whose chain of buffers upwards
# reaches the SRAM's own clock net before any clock gate, within
# DTF_SRAM_CLOCK_REACH um of the pin, and with a worst load slew under the
# split target. Its arrival at the SRAM is estimated as the buffer output's
# arrival plus DTF_SRAM_BUFFER_DELAY; the nets are then timed again and the
# arrivals reported. In a trial on route-7's tree, the stub memories' read
# slack was -17 to -19 ps with their input slack over 500 ps, and the round
# of balance moved them 60 ps earlier.
proc dtf_on_root {net root} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
proc dtf_register_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        set clock_pin [get_pins -quiet $cell/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}
proc dtf_mean {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [expr {$total / [llength $values]}]
}
proc dtf_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Hangs an SRAM's buffer on the candidate net nearest the wanted arrival
proc dtf_hang_sram {sram_buffer iterm root target} {
    # Hook scripts run inside a procedure, so the settings come from the
    # environment, not from the caller's variables
    set sram_reach [ord::microns_to_dbu $::env(DTF_SRAM_CLOCK_REACH)]
    set sram_buffer_delay $::env(DTF_SRAM_BUFFER_DELAY)
    set slew_target $::env(DTF_CLOCK_SLEW_TARGET)
    set block [ord::get_db_block]
    lassign [dtf_pin_centre $iterm] px py
    set input [$sram_buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        dict unset ::dtf_sram_nets [[$input getNet] getName]
        $input disconnect
    }
    # Candidates within the reach first; where none serves (p8i's seed
    # buffer SRAM had no tree net under the split target within 50 um), the
    # reach doubles, then triples, and the SRAM's buffer then stands halfway
    # along the wire, so that the tree net carries half of it.
    set best ""
    foreach scale {1 2 3} {
        set reach [expr {$scale * $sram_reach}]
        set best_error -1
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] ||
                ![regexp {^(clkbuf|delaybuf|clksplit|clkdelay)} [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance > $reach} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [dict exists $::dtf_sram_nets [$net getName]] || ![dtf_on_root $net $root]} {
                continue
            }
            set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
            if {![string is double -strict $arrival] || [dtf_worst_load_slew $net] > $slew_target} {
                continue
            }
            set error [expr {abs($arrival + $sram_buffer_delay - $target)}]
            if {$best_error < 0 || $error < $best_error} {
                set best $inst
                set best_net $net
                set best_error $error
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        utl::error FLW 977 "No tree net of $root within [ord::dbu_to_microns [expr {3 * $sram_reach}]] um of [[$iterm getInst] getName]"
    }
    set macro_box [[$iterm getInst] getBBox]
    set bx $px
    set by [expr {[$macro_box yMin] - [ord::microns_to_dbu 3.0]}]
    if {$best_distance > $sram_reach} {
        lassign [$best getLocation] dx dy
        set bx [expr {($px + $dx) / 2}]
        set by [expr {($by + $dy) / 2}]
    }
    $sram_buffer setLocation $bx $by
    $input connect $best_net
    dict set ::dtf_sram_nets [$best_net getName] [[$iterm getInst] getName]
    utl::info FLW 924 [format "%s on %s (%s), wanted %.1f ps, %.1f ps off, %.1f um away" \
        [[$iterm getInst] getName] [$best_net getName] [$best getName] $target $best_error \
        [ord::dbu_to_microns $best_distance]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
global dtf_sram_clocks
set sram_early $::env(DTF_SRAM_CLOCK_EARLY)
set sram_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_count 0
set sram_targets {}
# One SRAM a tree net: each adds a BUFx16f input and tens of um of wire to
# the net, and two or three on one net came out 25 to 30 ps later than
# their estimate in a trial on route-7's tree.
set ::dtf_sram_nets [dict create]
set sram_wanted [dict create]
foreach entry $dtf_sram_clocks {
    lassign $entry inst_name pin_name net_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    set outputs {}
    foreach it [$macro getITerms] {
        if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
            lappend outputs [get_pins $inst_name/[[$it getMTerm] getName]]
        }
    }
    set captures [dtf_register_arrivals [get_fanout -from $outputs -endpoints_only -flat]]
    if {[llength $captures] == 0} {
        utl::error FLW 953 "No register captures the read data of $inst_name"
    }
    set target [expr {[dtf_mean $captures] - $sram_early}]
    set sram_buffer [odb::dbInst_create $block $sram_master clksram_$sram_count]
    set sram_net [odb::dbNet_create $block clknet_sram_$sram_count]
    incr sram_count
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $sram_buffer setLocation [lindex [dtf_pin_centre $iterm] 0] \
        [expr {[[$macro getBBox] yMin] - [ord::microns_to_dbu 3.0]}]
    $sram_buffer setPlacementStatus PLACED
    dtf_hang_sram $sram_buffer $iterm $net_name $target
    lappend sram_targets [list $inst_name $pin_name $net_name $sram_buffer \
        [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
}

# One round of balance: the SRAM's worst read slack against the worst slack
# into its inputs. The clock moves by half their difference, so that neither
# side of the macro carries the other's miss into the repair.
estimate_parasitics -placement
foreach entry $sram_targets {
    lassign $entry inst_name pin_name net_name sram_buffer low high
    set macro [$block findInst $inst_name]
    set read_slack ""
    set write_slack ""
    foreach it [$macro getITerms] {
        if {[$it getNet] eq "NULL" || [[$it getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [get_property [get_pins $inst_name/[[$it getMTerm] getName]] slack_max]
        if {![string is double -strict $slack]} {
            continue
        }
        if {[$it isOutputSignal]} {
            if {$read_slack eq "" || $slack < $read_slack} {
                set read_slack $slack
            }
        } elseif {$write_slack eq "" || $slack < $write_slack} {
            set write_slack $slack
        }
    }
    if {$read_slack eq "" || $write_slack eq ""} {
        utl::error FLW 955 "No timed path through $inst_name (read $read_slack, write $write_slack)"
    }
    set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    # The move is held within twice DTF_SRAM_CLOCK_EARLY either way, since
    # both slacks are read before any repair of the data paths.
    set move [expr {($read_slack - $write_slack) / 2.0}]
    set move [expr {max(-2.0 * $sram_early, min(2.0 * $sram_early, $move))}]
    set target [expr {$arrival + $move}]
    utl::info FLW 956 [format "%s: read slack %.1f ps, input slack %.1f ps at %.1f ps; wanted now %.1f ps" \
        $inst_name $read_slack $write_slack $arrival $target]
    dtf_hang_sram $sram_buffer [$macro findITerm $pin_name] $net_name $target
    dict set sram_wanted $inst_name $target
}

# One round of correction: the new branch's wire and the BUFx16f's input
# slew came out 20 to 50 ps over the estimate in the trial on route-7's
# tree, so each SRAM more than 10 ps off is hung again with its target moved
# by its error.
estimate_parasitics -placement
foreach entry $sram_targets {
    lassign $entry inst_name pin_name net_name sram_buffer low high
    set wanted [dict get $sram_wanted $inst_name]
    set error [expr {[get_property [get_pins $inst_name/$pin_name] arrival_max_rise] - $wanted}]
    if {abs($error) > 10.0} {
        dtf_hang_sram $sram_buffer [[$block findInst $inst_name] findITerm $pin_name] $net_name \
            [expr {$wanted - $error}]
    }
}
estimate_parasitics -placement
foreach entry $sram_targets {
    lassign $entry inst_name pin_name net_name sram_buffer low high
    utl::info FLW 954 [format "%s/%s arrives at %.1f ps, wanted %.1f; its read data's registers arrive at %.1f to %.1f ps" \
        $inst_name $pin_name [get_property [get_pins $inst_name/$pin_name] arrival_max_rise] \
        [dict get $sram_wanted $inst_name] $low $high]
}
