# Timing exceptions of the flow between clk and clk_csr, and of the scan links
# (sourced by cts_post.tcl, route_post.tcl, eco_session.tcl and eco.tcl)

# Input pins of the clk_csr registers other than their scan inputs: the
# functional ends of paths from clk into the clk_csr domain.
proc dtf_csr_data_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock clk_csr -cells] -filter "direction == input"] {
        if {![string match */SI [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        utl::error FLW 968 "No data pin of a clk_csr register found"
    }
    return $pins
}

# With both corners in one session, OpenSTA gives clk_csr's capture paths at
# the fast corner the slow corner's latency from the port through the
# divider (402 ps against 245 ps at a csr register), so every clk to clk_csr
# path shows a hold miss of about 150 ps that one corner alone does not have.
# The flow's hold repair spent 40 minutes on them in cts-3 and stalled at
# -110.8 ps. Sign-off times these paths one corner at a time. The exception
# covers the functional paths alone. Scan links into clk_csr registers' SI
# pins stay timed, so that their hold is repaired like every other link, with
# up to about 150 ps too much delay at the fast corner, which the links' shift
# setup (a 10,000 ps period) absorbs.
proc dtf_csr_hold_exception {} {
    set ::dtf_csr_hold_pins [dtf_csr_data_pins]
    set_false_path -hold -from [get_clocks clk] -to $::dtf_csr_hold_pins
    utl::info FLW 961 "Hold exception from clk on [llength $::dtf_csr_hold_pins] clk_csr register data pins"
}

# A session that read the exception from a stage's SDC names the same pins.
proc dtf_csr_hold_exception_off {} {
    if {![info exists ::dtf_csr_hold_pins]} {
        set ::dtf_csr_hold_pins [dtf_csr_data_pins]
    }
    unset_path_exceptions -hold -from [get_clocks clk] -to $::dtf_csr_hold_pins
}

# Shift paths into the scan flops' SI pins are timed for setup over 9,072 ps
# (8 cycles of clk, 4 of clk_csr), hold as at one cycle. Sign-off times them
# in shift mode only, at the 10,000 ps shift period, and in func mode scan_en
# is held at 0, so no functional path ends on SI; the flow's setup is still
# the stricter. Timed at one cycle, the chain links with their hold cells
# became the worst endpoints of p8g's setup repair (-58.1 ps on a
# predicted[10][80] SI pin), whose moves include taking buffers out.
# Both multipliers count periods of the capture clock (-end). A hold
# multiplier counts launch periods by default, which on a link from a
# clk_csr register into a clk register moved the hold edge 7 x 2,268 ps back,
# so that no such link could miss hold in the flow.
# With scan_en free, clk reaches the clk_csr registers through the divider's
# gate as well, so all_registers -clock clk also lists them. They are taken
# out of the clk set, so that each SI pin gets one pair.
proc dtf_shift_multicycle {} {
    set all_si [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
    if {[llength $all_si] == 0} {
        utl::error FLW 958 "No scan flop SI pin found for the shift multicycle"
    }

    set csr_cells [all_registers -clock clk_csr -cells]
    set csr_names [dict create]
    foreach cell $csr_cells {
        dict set csr_names [get_full_name $cell] 1
    }
    set clk_cells {}
    foreach cell [all_registers -clock clk -cells] {
        if {![dict exists $csr_names [get_full_name $cell]]} {
            lappend clk_cells $cell
        }
    }

    set total 0
    foreach {clock cells cycles} [list clk $clk_cells 8 clk_csr $csr_cells 4] {
        set si_pins [get_pins -of_objects $cells -filter "name == SI"]
        if {[llength $si_pins] == 0} {
            utl::error FLW 963 "No SI pin of a $clock register found"
        }
        set_multicycle_path -setup -end $cycles -to $si_pins
        set_multicycle_path -hold -end [expr {$cycles - 1}] -to $si_pins
        utl::info FLW 959 "Shift multicycle on [llength $si_pins] SI pins of $clock registers: setup $cycles, hold [expr {$cycles - 1}] cycles of the capture clock"
        incr total [llength $si_pins]
    }
    if {$total != [llength $all_si]} {
        utl::error FLW 964 "Shift multicycle: $total SI pins of clk and clk_csr registers against [llength $all_si] scan flops"
    }
}
