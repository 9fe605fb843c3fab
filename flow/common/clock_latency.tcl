# Stage clock latency report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage] || $stage eq "6_final"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "clock_latency: $stage, rising edge at every register clock pin, no derate"

# Report each corner with the derates removed
unset_timing_derate
foreach scene {slow fast} {
    puts "=== $scene"
    report_clock_latency -scenes $scene -digits 1
}
