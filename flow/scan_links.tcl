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
# pins stay timed, so that their hold is repaired like every other link. The
# fast corner may ask for up to about 150 ps too much delay there, so the
# delay cells on each link are bounded by its setup slack (scan_hold.tcl).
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

# Paths into the scan flops' SI pins carry no exception in the flow, so
# they are timed at one cycle of the capture clock for setup and at the
# launch edge for hold. Sign-off's func mode times them so too: its SDC
# holds scan_en at 0, but the SI pin keeps its setup and hold checks, and
# that mode is the stricter one (shift mode runs at a 10,000 ps period).
# The chain-link delay cells (scan_hold.tcl) and the port hold buffers
# (route_post.tcl) are therefore bounded by each SI pin's setup slack, and
# the setup repair sees every SI pin.
