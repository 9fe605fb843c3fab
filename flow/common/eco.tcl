# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]
set base_variant [expr {[env_var_exists_and_non_empty ECO_BASE_VARIANT] ? $::env(ECO_BASE_VARIANT) : "base"}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 5}]
set setup_corner [lindex $::env(CORNERS) 0]

# Load the base variant's final database
# load_design reads from RESULTS_DIR, which is the ECO variant's folder, so
# the base files are named relative to it.
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file exists $::env(RESULTS_DIR)/../$base_variant/$name]} {
        error "eco: no $base_variant/$name in [file dirname $::env(RESULTS_DIR)]"
    }
}
load_design ../$base_variant/6_final.odb ../$base_variant/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
puts "eco: $base_variant of [$block getName], setup at $setup_corner with $setup_margin ps of margin,\
    hold at $::env(CORNERS) with $hold_margin ps"

# Collect slack and limit figures
proc violating_paths {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    return [lmap path $paths {
        if {[get_property $path slack] >= 0} continue
        set path
    }]
}

proc worst_slack {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    return [expr {$path eq "" ? "inf" : [get_property $path slack]}]
}

proc measure {stage} {
    global setup_corner
    set setup_paths [violating_paths max $setup_corner]
    set total 0.0
    foreach path $setup_paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    dict set figures setup_wns [worst_slack max $setup_corner]
    dict set figures setup_tns $total
    dict set figures setup_count [llength $setup_paths]
    foreach corner $::env(CORNERS) {
        dict set figures hold_wns_$corner [worst_slack min $corner]
        dict set figures hold_count_$corner [llength [violating_paths min $corner]]
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures cap [sta::max_capacitance_violation_count]

    set report $::env(REPORTS_DIR)/6_eco_$stage.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    report_checks -path_delay max -scenes $setup_corner -fields {slew cap fanout} -digits 1 >> $report
    foreach corner $::env(CORNERS) {
        report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
    }

    puts [format "eco: %s, setup at %s worst %.1f ps, total %.1f ps over %d endpoints" $stage \
              $setup_corner [dict get $figures setup_wns] $total [llength $setup_paths]]
    foreach corner $::env(CORNERS) {
        puts [format "eco: %s, hold at %s worst %.1f ps over %d endpoints" $stage $corner \
                  [dict get $figures hold_wns_$corner] [dict get $figures hold_count_$corner]]
    }
    puts "eco: $stage, [dict get $figures slew] slew and [dict get $figures cap] capacitance violations"
    return $figures
}

proc violations {figures} {
    set count [expr {[dict get $figures slew] + [dict get $figures cap] + [dict get $figures setup_count]}]
    foreach corner $::env(CORNERS) {
        incr count [dict get $figures hold_count_$corner]
    }
    return $count
}

# Print the before and after figures side by side
proc print_table {before after added resized} {
    global setup_corner
    set rows [list \
        [list "setup WNS $setup_corner (ps)" setup_wns %.1f] \
        [list "setup TNS $setup_corner (ps)" setup_tns %.1f]]
    foreach corner $::env(CORNERS) {
        lappend rows [list "hold WNS $corner (ps)" hold_wns_$corner %.1f]
    }
    lappend rows [list "slew violations" slew %d] [list "capacitance violations" cap %d]
    puts [format "eco: %-26s %10s %10s" figure before after]
    foreach row $rows {
        lassign $row label key style
        puts [format "eco: %-26s %10s %10s" $label [format $style [dict get $before $key]] \
                  [format $style [dict get $after $key]]]
    }
    puts [format "eco: %-26s %10s %10d" "cells added" - $added]
    puts [format "eco: %-26s %10s %10d" "cells resized" - $resized]
}

proc report_resources {} {
    set peak unknown
    set status [open /proc/self/status]
    foreach line [split [read $status] "\n"] {
        if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} {
            set peak [format "%.2f GB" [expr {$kilobytes / 1048576.0}]]
        }
    }
    close $status
    puts "eco: [expr {[clock seconds] - $::start_time}] s, peak memory $peak"
}

# Report the base figures
# The base's 6_final.spef is the flow's OpenRCX extraction of this very
# database. Extracting again here is not possible, because extract_parasitics
# leaves the wires in a form that the detailed router later reads as broken
# (checkConnectivity break) and crashes on.
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/../$base_variant/6_final.spef
}
set before [measure before]

# Write the base unchanged when nothing violates and the level has no edit
set edit_script [expr {[env_var_exists_and_non_empty ECO_EDIT_TCL] ? $::env(ECO_EDIT_TCL) : ""}]
if {[violations $before] == 0 && $edit_script eq ""} {
    puts "eco: nothing violates, writing the base database unchanged"
    log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
    log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    print_table $before $before 0 0
    report_resources
    exit
}

# Record every instance and the pins of every net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                               [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
}
set pins_before [net_pins $block]

# Free the filler space and load the global routes
# The resizer builds its buffer trees on the routes kept as guides, so they
# must be loaded before the repairs. With global_route -start_incremental
# ahead of the repairs, setup repair stopped on an edge usage of 65535
# (GRT-0228), so the incremental router starts only around legalization,
# as in the flow's global route stage.
remove_fillers
if {![grt::have_routes]} {
    error "eco: the database holds no global routes"
}
est::set_parasitics_src detailed_routing

# Apply the level's own edit, which the legalization and routing below
# treat like the repairs' new cells. It comes after the routes are loaded,
# because the router holds no route for a net that the edit creates.
if {$edit_script ne ""} {
    source $edit_script
    puts "eco: [file tail $edit_script] made $::eco_edits edits"
}

# Repair slew and capacitance, then setup, then hold
# Hold repair keeps each path's setup slack above its margin, while setup
# repair does not guard hold, so hold comes last.
set design_args {}
append_env_var design_args SLEW_MARGIN -slew_margin 1
append_env_var design_args CAP_MARGIN -cap_margin 1
append_env_var design_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
log_cmd repair_design {*}$design_args -verbose
# Setup repair removes no buffers: on the top (run P9) a removed buffer left a
# net that the incremental global router no longer held (GRT-0013), which
# stopped the stage before its hold repair. ECO_SETUP_REPAIR 0 leaves setup
# to the base, for a miss that the ECO cannot repair.
# ECO_SETUP_BUFFERING 0 keeps the setup repair to sizing, threshold-voltage
# and pin swaps: on P15's top, with the edit's head clock delays in place,
# its buffering and cloning on routed nets, which it then reads on estimated
# wires, took its own reading from -18.9 to -75.4 ps.
set setup_args {}
if {[env_var_exists_and_non_empty ECO_SETUP_BUFFERING] && !$::env(ECO_SETUP_BUFFERING)} {
    set setup_args {-skip_buffering -skip_gate_cloning}
}
if {![env_var_exists_and_non_empty ECO_SETUP_REPAIR] || $::env(ECO_SETUP_REPAIR)} {
    log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$setup_args -verbose
} else {
    puts "eco: setup repair left out (ECO_SETUP_REPAIR 0)"
}
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Count new and resized cells
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, $resized resized, [llength $locked] unchanged"

# Legalize only the new and resized cells
# The level's global routing settings apply to the incremental route too.
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {log_cmd detailed_placement} message]} {
    puts "eco: no room beside the locked cells ($message), legalizing with every cell free"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    log_cmd detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set pins_after [net_pins $block]
set changed {}
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed $name
    }
}
set destroyed 0
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [llength $changed] nets changed, $destroyed wires removed"

# Route the changed nets globally
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Route in detail with the flow's settings
source_step_tcl PRE DETAIL_ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
set route_log $::env(LOG_DIR)/6_eco_route.log

# Retry after DRT-1231
# On a routed block the router can stop on a pin without an access point,
# on a net that the ECO never touched. The wires of that net are removed
# too and the route is tried again, three attempts in all.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    set channel [open $route_log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 3 || [llength $pins] == 0} {
        error "eco: detailed route failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
        # The router prints the database's names, whose brackets keep their
        # escapes, so the name is tried as printed and then unescaped
        set net NULL
        foreach name [list $pin [string map {\\ {}} $pin]] {
            set inst [$block findInst [file dirname $name]]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm [file tail $name]] getNet]
                break
            }
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
                set net [$bterm getNet]
                break
            }
        }
        if {$net eq "NULL"} {
            error "eco: $pin has no net in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: no access point on $pin, wires of [$net getName] removed"
    }
}

# Repair antennas as the flow does after routing
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {incr round} {
        log_cmd detailed_route {*}$route_args
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    error "eco: design has unrouted nets"
}
set route_violations [drt::detailed_route_num_drvs]
puts "eco: detailed route left $route_violations violations"
if {$route_violations > 0} {
    log_cmd write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    error "eco: $route_violations routing violations, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the ECO variant
# Write it ahead of the extraction, which rewrites the wires.
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extract the new wires and report the ECO figures
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
set after [measure after]
print_table $before $after $added $resized
if {[violations $after] > 0} {
    puts "eco: warning, [violations $after] violations remain"
}
report_resources
