# Copy of a database with every SI pin on its first-stitch predecessor
#
# Sign-off's RTL comparison pairs registers differently once the tree stage
# has re-stitched the chains, although it compares with scan_en at 0, where
# no SI pin is selected. This copy puts each SI pin back on the QN net of the
# flop before it in the chains as first stitched, so that the comparison can
# be run on a netlist that differs from the layout's in SI nets alone. Every
# other input pin must keep its driver, and the script fails if one moved.

read_db $::env(STITCH_DB)
set block [ord::get_db_block]

proc pin_drivers {block} {
    set drivers [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set net [$iterm getNet]
            set driver none
            if {$net ne "NULL"} {
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
                    }
                }
                foreach port [$net getBTerms] {
                    if {[$port getIoType] eq "INPUT"} {
                        set driver "port [$port getName]"
                    }
                }
            }
            dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $driver
        }
    }
    return $drivers
}

set before [pin_drivers $block]

# SI pins back on the first stitch
set handle [open $::env(STITCH_CHAINS) r]
set previous ""
set flops 0
set moved 0
while {[gets $handle line] >= 0} {
    if {[regexp {^chain } $line]} {
        set previous ""
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 990 "Scan flop $name is not in the database"
    }
    incr flops
    if {$previous ne ""} {
        set source [[$previous findITerm QN] getNet]
        set si [$inst findITerm SI]
        if {$source eq "NULL" || $si eq "NULL"} {
            utl::error FLW 991 "[$previous getName]/QN or [$inst getName]/SI missing"
        }
        if {[$si getNet] ne $source} {
            $si disconnect
            $si connect $source
            incr moved
        }
    }
    set previous $inst
}
close $handle
if {$flops == 0} {
    utl::error FLW 992 "No scan flop in $::env(STITCH_CHAINS)"
}

# Deliberate fault for the check's own test: one D pin onto another net
if {[info exists ::env(STITCH_BREAK)] && $::env(STITCH_BREAK) eq "1"} {
    set victims {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm D] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
            lappend victims $inst
            if {[llength $victims] == 2} {
                break
            }
        }
    }
    set pin [[lindex $victims 0] findITerm D]
    $pin disconnect
    $pin connect [[[lindex $victims 1] findITerm QN] getNet]
}

set after [pin_drivers $block]
set changed 0
dict for {pin driver} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] ne $driver} {
        if {$changed < 10} {
            puts "changed: $pin $driver"
        }
        incr changed
    }
}
if {[dict size $after] != [dict size $before] || $changed > 0} {
    utl::error FLW 993 "$changed of [dict size $before] non-SI input pins changed driver"
}
utl::info FLW 994 "$moved of $flops SI pins put back on the first stitch; [dict size $before] other input pins keep their drivers"
write_db $::env(STITCH_OUT)
