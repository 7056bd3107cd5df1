# Hold on scan links, and setup on every SI pin, in one mode at one corner (MEASURE_* as for session.tcl; run from the project root)
source scripts/measure/session.tcl

set clk_si {}
set csr_cells {}
if {[llength [get_clocks -quiet clk_csr]] > 0} { set csr_cells [all_registers -clock clk_csr -cells] }
set csr_names [dict create]
foreach cell $csr_cells { dict set csr_names [get_full_name $cell] 1 }
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    if {![dict exists $csr_names [get_full_name $cell]]} { lappend clk_si [get_pins -of_objects $cell -filter "name == SI"] }
}
puts "clk scan flops: [llength $clk_si], clk_csr registers: [llength $csr_cells]"
if {[llength $csr_cells] > 0} {
    puts "== hold, clk_csr registers to clk SI pins"
    report_checks -path_delay min -from [get_pins -of_objects $csr_cells -filter "name == CLK"] -to $clk_si -group_path_count 5 -format end
}
puts "== hold, every SI pin"
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"] -group_path_count 5 -format end
puts "== hold, worst"
report_worst_slack -min
report_tns -min
puts "== setup, every SI pin"
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"] -group_path_count 5 -format end
set si_failing 0
set si_count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"] {
    incr si_count
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        error "no setup slack on [get_full_name $pin]"
    }
    if {$slack < 0} {
        incr si_failing
    }
}
puts "SI pins failing setup: $si_failing of $si_count"
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"] -group_path_count 1 -format full
puts "== setup, worst"
report_worst_slack -max
report_tns -max
