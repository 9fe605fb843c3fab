# Threshold-voltage ECO on the routed top
#
# Runs after the ECO stage, on its database and extraction. Every change
# swaps an instance for the same cell at another threshold voltage, which
# has the same outline and pins, so no wire moves and the route stays as the
# ECO left it. Three kinds of change:
# - Port registers: registers whose clock arrives further from the mean of
#   all registers than the clocks window less VT_PORT_MARGIN ps get a slower
#   (early) or faster (late) leaf clock buffer.
# - Hold: an endpoint under VT_HOLD_TARGET ps at any corner gets slower cells
#   on its path, the launching register first, each kept only where hold
#   improves, setup through the cell stays at VT_SETUP_FLOOR ps or more and
#   no slew or capacitance limit is broken.
# - Slew and capacitance: the driver of a pin over its limit at any corner
#   gets its twin one step faster, whose stronger drive lowers the slew,
#   kept only where the violations drop and hold through the cell stays at
#   VT_HOLD_TARGET ps or at its figure before, whichever is lower. The
#   ECO's repairs size on estimated wires, and a routed wire can end a few
#   ps over the limit.
# It writes 6_1_fill.odb and 6_1_fill.sdc; the flow's final report then
# extracts the database again and writes the 6_final views.

source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]

proc setting {name default} {
    if {[env_var_exists_and_non_empty $name]} {
        return $::env($name)
    }
    return $default
}
set base_variant [setting ECO_BASE_VARIANT eco]
set hold_target [setting VT_HOLD_TARGET 5]
set setup_floor [setting VT_SETUP_FLOOR 10]
set port_margin [setting VT_PORT_MARGIN 6]
set port_window_pct [setting VT_PORT_WINDOW_PCT 5]
set hold_endpoint_limit [setting VT_HOLD_ENDPOINTS 200]
set setup_scene [lindex $::env(CORNERS) 0]

foreach name {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file exists $::env(RESULTS_DIR)/../$base_variant/$name]} {
        error "vt_eco: no $base_variant/$name in [file dirname $::env(RESULTS_DIR)]"
    }
}
load_design ../$base_variant/6_final.odb ../$base_variant/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/../$base_variant/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# The clock arrival helper that the source SDC loads; the SDC written by the
# flow names its reference pins instead, so the helper is loaded here
source /opt/signoff/sdc.tcl
if {[info commands ::clock_arrival::measure] eq ""} {
    error "vt_eco: /opt/signoff/sdc.tcl did not define ::clock_arrival::measure"
}
set clock [lindex [all_clocks] 0]
set clock_name [get_full_name $clock]
set window [expr {$port_window_pct / 100.0 * [get_property $clock period]}]
set port_limit [expr {$window - $port_margin}]
puts [format "vt_eco: %s of %s; port registers within %.1f ps of the mean (window %.1f ps less %s),\
    hold to %s ps at %s, setup floor %s ps at %s" $base_variant [$block getName] $port_limit $window \
          $port_margin $hold_target $::env(CORNERS) $setup_floor $setup_scene]
set report [open $::env(REPORTS_DIR)/6_vt.rpt w]
puts $report "# Threshold-voltage swaps of the top, written by flow/top/vt_eco.tcl"

################################################################
# Cells and swaps
################################################################

# The same cell one threshold step slower (step 1) or faster (step -1),
# or "" where there is none with the same outline
set vt_order {SL L R}
proc vt_variant {master_name step} {
    global db vt_order
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch -exact $vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} {
        return ""
    }
    set name $stem[lindex $vt_order $index]
    set old [$db findMaster $master_name]
    set new [$db findMaster $name]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        return ""
    }
    return $name
}

# The timer's names, since the database escapes the brackets in its own
proc master_of {inst_name} {
    return [get_property [get_cells $inst_name] ref_name]
}

proc swap {inst_name master_name} {
    replace_cell [get_cells $inst_name] $master_name
}

proc output_pins {inst_name} {
    return [get_pins -quiet $inst_name/* -filter "direction==output"]
}

proc electrical_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc worst_slack {delay scene args} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$args] 0]
    return [expr {$path eq "" ? "inf" : [get_property $path slack]}]
}

proc hold_worst {args} {
    set worst inf
    foreach scene $::env(CORNERS) {
        set slack [worst_slack min $scene {*}$args]
        if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc figures {label} {
    global setup_scene
    set text [format "setup %.1f ps at %s" [worst_slack max $setup_scene] $setup_scene]
    foreach scene $::env(CORNERS) {
        append text [format ", hold %.1f ps at %s" [worst_slack min $scene] $scene]
    }
    append text ", [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
        capacitance violations"
    puts "vt_eco: $label, $text"
    puts $::report "# $label: $text"
}
figures before

################################################################
# Port registers
################################################################

# The port registers, as sign-off's clocks check counts them: every flop
# on a path from an input port, every flop that drives an output port, and
# every clock gate whose enable comes from an input port.  Only the clock
# and scan_en, which case analysis holds, are left out; rst_n and the
# scan_in ports are in, since a scan chain's first flop is on a port path
set port_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni [list $clock_name scan_en]} {
        lappend port_inputs $port
    }
}
set port_outputs [all_outputs]
# Flops, latches and clock gates of the kit all take their clock on CLK
proc clock_pin_of {inst_name} {
    if {[get_pins -quiet $inst_name/CLK] ne ""} {
        return $inst_name/CLK
    }
    return ""
}
set port_pins {}
foreach pin [get_fanout -from $port_inputs -flat -endpoints_only] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro]} {
        continue
    }
    set clock_pin [clock_pin_of [get_full_name $inst]]
    if {$clock_pin ne ""} {
        lappend port_pins $clock_pin
    }
}
foreach pin [get_fanin -to $port_outputs -flat -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
        set inst [get_cells -of_objects $pin]
        if {![get_property $inst is_macro]} {
            lappend port_pins [get_full_name $pin]
        }
    }
}
set port_pins [lsort -unique $port_pins]
if {[llength $port_pins] == 0} {
    error "vt_eco: no port registers found"
}

# The latency of each register's active edge at each corner, midway between
# early and late, and the mean over every register, from the clock arrival
# helper that the SDC loads (the same figures that at_mean_arrival uses)
proc port_offsets {} {
    global clock_name port_pins
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {![dict size $means]} {
        error "vt_eco: no propagated clock arrivals for $clock_name"
    }
    set latency [dict create]
    dict for {pin corners} $pins {
        dict set latency [sta::get_full_name $pin] $corners
    }
    set offsets [dict create]
    set missing 0
    foreach name $port_pins {
        if {![dict exists $latency $name]} {
            incr missing
            continue
        }
        dict for {corner time} [dict get $latency $name] {
            dict set offsets $name $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return [list $offsets $missing]
}

# The worst offset from the mean at any corner, with its pin
proc worst_offset {offsets} {
    set worst 0.0
    set worst_pin ""
    dict for {name corners} $offsets {
        dict for {corner offset} $corners {
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin "$name at $corner"
            }
        }
    }
    return [list $worst $worst_pin]
}

proc clock_driver {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return [get_full_name [get_cells -of_objects $driver]]
    }
    return ""
}

lassign [port_offsets] offsets missing
puts "vt_eco: [llength $port_pins] port register clock pins, $missing of them with no register arrival"
lassign [worst_offset $offsets] port_before port_before_pin
puts [format "vt_eco: port registers before, worst %.1f ps from the mean (%s)" $port_before $port_before_pin]
puts $report [format "# port registers before: worst %.1f ps from the mean (%s), limit %.1f ps" \
                  $port_before $port_before_pin $port_limit]
# A round that leaves the group no better, or setup below both its figure
# before the stage and the floor, is undone
set setup_before [worst_slack max $setup_scene]
set port_swaps 0
for {set round 1} {$round <= 6} {incr round} {
    # Drivers of registers outside the limit, early and late
    set early [dict create]
    set late [dict create]
    dict for {name corners} $offsets {
        dict for {corner offset} $corners {
            set driver [clock_driver $name]
            if {$driver eq ""} {
                continue
            }
            if {$offset < -$port_limit} {
                dict set early $driver $name
            } elseif {$offset > $port_limit} {
                dict set late $driver $name
            }
        }
    }
    if {[dict size $early] + [dict size $late] == 0} {
        break
    }
    set changed {}
    foreach {group step} [list $early 1 $late -1] {
        dict for {driver name} $group {
            if {[dict exists $early $driver] && [dict exists $late $driver]} {
                puts "vt_eco: $driver drives both early and late port registers, left alone"
                continue
            }
            set old [master_of $driver]
            set new [vt_variant $old $step]
            if {$new eq ""} {
                puts "vt_eco: $driver ($old) has no [expr {$step > 0 ? "slower" : "faster"}] twin, left alone"
                continue
            }
            swap $driver $new
            lappend changed [list $driver $old $new $name]
        }
    }
    if {![llength $changed]} {
        break
    }
    lassign [port_offsets] new_offsets missing
    lassign [worst_offset $new_offsets] worst worst_pin
    lassign [worst_offset $offsets] previous previous_pin
    set setup [worst_slack max $setup_scene]
    if {abs($worst) >= abs($previous) || $setup < min($setup_before, $setup_floor) - 0.1} {
        puts [format "vt_eco: round %d would leave %.1f ps (%s) against %.1f ps, and setup at %.1f ps; undone" \
                  $round $worst $worst_pin $previous $setup]
        foreach change $changed {
            swap [lindex $change 0] [lindex $change 1]
        }
        break
    }
    foreach change $changed {
        lassign $change driver old new name
        puts $report "port $driver $old -> $new (clocks $name)"
        incr port_swaps
    }
    puts [format "vt_eco: round %d swapped %d leaf clock buffers, worst now %.1f ps (%s)" \
              $round [llength $changed] $worst $worst_pin]
    set offsets $new_offsets
}
lassign [worst_offset $offsets] port_after port_after_pin
puts [format "vt_eco: port registers after, worst %.1f ps from the mean (%s), %d clock buffers swapped" \
          $port_after $port_after_pin $port_swaps]
puts $report [format "# port registers after: worst %.1f ps from the mean (%s)" $port_after $port_after_pin]

################################################################
# Slew and capacitance
################################################################

# The pins over their slew or capacitance limit at any corner, from the
# timer's own check report; a count that the report does not account for
# stops the stage, so that no violation goes unread
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    set pins [lsort -unique $pins]
    if {[electrical_count] > 0 && ![llength $pins]} {
        error "vt_eco: [electrical_count] slew or capacitance violations, none read from report_check_types"
    }
    return $pins
}

# A slack for the log, where "inf" means no timed path
proc ps {slack} {
    return [expr {$slack eq "inf" ? "inf" : [format %.1f $slack]}]
}

proc net_driver {pin_name} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} {
        return [get_full_name [get_cells -of_objects $pin]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            return [get_full_name [get_cells -of_objects $driver]]
        }
    }
    return ""
}

set electrical_swaps 0
set electrical_left {}
foreach pin [electrical_violators] {
    set driver [net_driver $pin]
    if {$driver eq "" || [get_property [get_cells $driver] is_macro]} {
        lappend electrical_left "$pin (no cell drives it)"
        continue
    }
    set old [master_of $driver]
    set new [vt_variant $old -1]
    if {$new eq ""} {
        lappend electrical_left "$pin ($driver, $old, has no faster twin)"
        continue
    }
    set count [electrical_count]
    set hold_before [hold_worst -through [output_pins $driver]]
    swap $driver $new
    set hold_after [hold_worst -through [output_pins $driver]]
    set hold_floor [expr {$hold_before eq "inf" ? $hold_target : min($hold_target, $hold_before)}]
    set reduced [expr {[electrical_count] < $count}]
    if {$reduced && ($hold_after eq "inf" || $hold_after >= $hold_floor - 0.1)} {
        puts $report [format "electrical %s %s -> %s (%s; violations %d -> %d, hold through it %s -> %s ps)" \
                          $driver $old $new $pin $count [electrical_count] [ps $hold_before] [ps $hold_after]]
        incr electrical_swaps
    } else {
        swap $driver $old
        lappend electrical_left "$pin ($driver, $old: the faster twin left [expr {$reduced ? "hold at [ps $hold_after] ps" : "the violation"}])"
    }
}
puts "vt_eco: $electrical_swaps drivers swapped for slew or capacitance, [llength $electrical_left] pins still over"
foreach line $electrical_left {
    puts "vt_eco:   $line"
    puts $report "# still over its slew or capacitance limit: $line"
}

################################################################
# Hold
################################################################

# Every endpoint under the target at any corner, worst first
set endpoints [dict create]
foreach scene $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
            dict set endpoints $name $slack
        }
    }
}
set ordered [lsort -real -stride 2 -index 1 $endpoints]
puts "vt_eco: [dict size $endpoints] endpoints under $hold_target ps of hold"
if {[dict size $endpoints] > $hold_endpoint_limit} {
    puts "vt_eco: only the worst $hold_endpoint_limit are worked on"
    set ordered [lrange $ordered 0 [expr {2 * $hold_endpoint_limit - 1}]]
}

# The cells on an endpoint's worst hold path, launching register first
# A path object is read at once, since the next search frees it.
proc hold_path_cells {endpoint} {
    set worst_slack ""
    set worst_cells {}
    foreach scene $::env(CORNERS) {
        set path [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $endpoint]] 0]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$worst_slack ne "" && $slack >= $worst_slack} {
            continue
        }
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {![get_property $inst is_macro]} {
                lappend cells [get_full_name $inst]
            }
        }
        set worst_slack $slack
        set worst_cells $cells
    }
    return $worst_cells
}

set hold_swaps 0
set unresolved {}
foreach {endpoint first} $ordered {
    set slack [hold_worst -to [get_pins $endpoint]]
    foreach inst [hold_path_cells $endpoint] {
        if {$slack >= $hold_target} {
            break
        }
        set old [master_of $inst]
        set new [vt_variant $old 1]
        if {$new eq ""} {
            continue
        }
        set electrical [electrical_count]
        swap $inst $new
        set after [hold_worst -to [get_pins $endpoint]]
        set setup [worst_slack max $setup_scene -through [output_pins $inst]]
        if {$after > $slack + 0.1 && $setup >= $setup_floor && [electrical_count] <= $electrical} {
            puts $report [format "hold %s %s -> %s (%s: %.1f -> %.1f ps, setup through it %.1f ps)" \
                              $inst $old $new $endpoint $slack $after $setup]
            set slack $after
            incr hold_swaps
        } else {
            swap $inst $old
        }
    }
    if {$slack < $hold_target} {
        lappend unresolved [format "%s %.1f ps" $endpoint $slack]
    }
}
puts "vt_eco: $hold_swaps cells swapped for hold, [llength $unresolved] endpoints still under $hold_target ps"
foreach line $unresolved {
    puts "vt_eco:   $line"
    puts $report "# still under the hold target: $line"
}
figures after
close $report

# Write the variant; the final report extracts it again
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "vt_eco: [expr {[clock seconds] - $start_time}] s"
