# Before the clock tree (PRE_CTS_TCL)

source $::env(DTF_FLOW_DIR)/gate_clones.tcl

# Clock wires are estimated as M6. The router puts every clock net above the
# leaf buffers on M6 and M7 (MIN_CLK_ROUTING_LAYER), and M6 has 12 ohm/um
# against the platform's default clock estimate of 51.
set_wire_rc -clock -layer M6

# The SRAMs come off their clock net, so that the tree builder puts them on no
# macro tree of their own. cts_post.tcl hangs each one on the nearest leaf of
# the register tree, so that an SRAM is clocked with the flops around it.
global dtf_sram_clocks
set dtf_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            utl::error FLW 920 "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        }
        lappend dtf_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {[llength $dtf_sram_clocks] == 0} {
    utl::error FLW 975 "No SRAM clock pin found"
}
utl::info FLW 976 "Took [llength $dtf_sram_clocks] SRAM clock pins off their nets"

# The clock divider's gate comes off the clock too, so that the tree builder
# does not hang it on the tree like the other gates: that started the clk_csr
# tree at the tree's full depth, and the clk_csr registers arrived 690 ps
# after the clk registers (mean 1,421 ps against 734 ps). After the tree,
# cts_clock.tcl hangs it on the clk tree net whose arrival is nearest the
# wanted one.
global dtf_divider_clock
set dtf_divider_clock {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *u_clock_divider* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    lappend dtf_divider_clock [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
if {[llength $dtf_divider_clock] != 1} {
    utl::error FLW 925 "Expected one clock gate in the clock divider, found [llength $dtf_divider_clock]"
}

source $::env(DTF_FLOW_DIR)/port_padding.tcl
