# Clock arrival across both levels

set period 888.889
set started [clock milliseconds]
set out_dir $::env(FLAT_CLOCK_OUT)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [env_or FLAT_CLOCK_MODE flat]
set step [env_or FLAT_CLOCK_STEP measure]
set corner [env_or FLAT_CLOCK_CORNER slow]

# Print progress with the corner and the time since the start
proc say {message} {
    global started step corner
    set label [expr {$step eq "summary" ? "summary" : $corner}]
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    puts [format "flat_clock: %-7s %6.1f s  %s" $label $seconds $message]
    flush stdout
}

# Stop the session as unable to run
proc give_up {message} {
    say "ERROR, $message"
    exit 2
}

proc ps {value} {
    return [format %.1f $value]
}

proc ps_or_dash {value} {
    return [expr {$value eq "" ? "-" : [ps $value]}]
}

# Set the limits
# The tile's own insertion and skew budgets are approximate (about 200 ps
# and about 30 ps), and tile mode holds them as hard limits.
if {$mode eq "flat"} {
    set max_insertion [env_or FLAT_CLOCK_MAX_INSERTION 595]
    set max_spread_slow [env_or FLAT_CLOCK_MAX_SKEW 60]
    set max_spread_fast 70
    set max_derated_spread 100
    set max_port_spread 44
    set min_lead [env_or FLAT_CLOCK_MIN_LEAD 30]
    set max_lead [env_or FLAT_CLOCK_MAX_LEAD 50]
    set limit_names {max_insertion max_spread_slow min_lead max_lead}
    set limits "insertion $max_insertion ps at SS, spread $max_spread_slow ps at SS and $max_spread_fast ps at FF,\
                derated spread $max_derated_spread ps, port group spread $max_port_spread ps,\
                SRAM lead $min_lead to $max_lead ps at SS and at least $min_lead ps at FF"
} elseif {$mode eq "tile"} {
    set max_insertion [env_or FLAT_CLOCK_MAX_INSERTION 200]
    set max_spread_slow [env_or FLAT_CLOCK_MAX_SKEW 30]
    set limit_names {max_insertion max_spread_slow}
    set limits "insertion $max_insertion ps and skew $max_spread_slow ps at SS"
} else {
    give_up "unknown mode $mode (flat or tile)"
}
foreach name $limit_names {
    if {![string is double -strict [set $name]]} {
        give_up "limit $name is not a number ([set $name])"
    }
}
foreach name {FLAT_CLOCK_MAX_INSERTION FLAT_CLOCK_MAX_SKEW FLAT_CLOCK_MIN_LEAD FLAT_CLOCK_MAX_LEAD} {
    if {[env_or $name ""] ne ""} {
        append limits " (set by option, not the specification's)"
        break
    }
}
set derate_early 0.95
set derate_late 1.05

################################################################
# Summary over both corners
################################################################

if {$step eq "summary"} {
    set failed 0
    set broken 0
    set figures {}
    foreach corner_name {slow fast} {
        set file $out_dir/${corner_name}.figures
        if {![file exists $file]} {
            say "ERROR, no figures from the $corner_name corner ($file)"
            set broken 1
            continue
        }
        set channel [open $file]
        dict set figures $corner_name [read $channel]
        close $channel
    }

    set summary [open $out_dir/summary.txt w]
    puts $summary "Clock arrival summary, $mode mode"
    puts $summary ""
    if {!$broken} {
        set first [dict get $figures slow]
        puts $summary "Netlists: [dict get $first netlists]"
        puts $summary "Parasitics: [dict get $first parasitics]"
        puts $summary "Limits: [dict get $first limits]"
        puts $summary ""
        puts $summary "Arrival at the sinks without derate, ps from clk"
        puts $summary ""
        puts $summary [format "%-8s %10s %10s %10s %10s %10s %10s %8s" \
                           corner insertion spread derated "port group" "lead min" "lead max" sinks]
        foreach corner_name {slow fast} {
            dict with figures $corner_name row {
                puts $summary [format "%-8s %10s %10s %10s %10s %10s %10s %8d" $corner_name \
                                   [ps $insertion] [ps $spread] [ps_or_dash $derated] [ps_or_dash $port] \
                                   [ps_or_dash $lead_low] [ps_or_dash $lead_high] $sinks]
            }
        }
        puts $summary ""
        puts $summary [format "%-44s %-6s %10s %10s  %s" check corner value limit result]
        foreach corner_name {slow fast} {
            foreach check [dict get $figures $corner_name checks] {
                lassign $check label value limit result
                puts $summary [format "%-44s %-6s %10s %10s  %s" $label $corner_name \
                                   [ps_or_dash $value] $limit $result]
                if {$result ne "pass" && $result ne "shown"} {
                    set failed 1
                }
            }
        }

        # Compare the corners clock pin by clock pin
        # Cells speed up from SS to FF and wires do not, so the change
        # differs from sink to sink. It is shown and not judged.
        set arrivals {}
        foreach corner_name {slow fast} {
            set channel [open $out_dir/${corner_name}.arrivals]
            while {[gets $channel text] >= 0} {
                if {[llength $text] != 2} {
                    close $channel
                    say "ERROR, unreadable arrival line '$text' from the $corner_name corner"
                    exit 2
                }
                dict set arrivals [lindex $text 0] $corner_name [lindex $text 1]
            }
            close $channel
        }
        set low ""
        set high ""
        dict for {name pair} $arrivals {
            if {[dict size $pair] != 2} {
                say "ERROR, $name is timed at one corner only"
                exit 2
            }
            set change [expr {[dict get $pair slow] - [dict get $pair fast]}]
            if {$low eq "" || $change < $low} {
                set low $change
                set low_name $name
            }
            if {$high eq "" || $change > $high} {
                set high $change
                set high_name $name
            }
        }
        puts $summary ""
        puts $summary "Change from SS to FF over [dict size $arrivals] sinks, shown and not judged:"
        puts $summary "  [ps [expr {$high - $low}]] ps, from [ps $low] ps at $low_name to [ps $high] ps at $high_name"
        puts $summary ""
        puts $summary "Run time: slow [dict get $figures slow seconds] s, fast [dict get $figures fast seconds] s"
        if {[dict get $first development]} {
            puts $summary ""
            puts $summary "Development run: [dict get $first parasitics]. These figures do not count."
        }
    }
    puts $summary ""
    if {$broken} {
        puts $summary "Result: ERROR, a corner did not finish"
    } elseif {$failed} {
        puts $summary "Result: FAIL"
    } else {
        puts $summary "Result: PASS"
    }
    close $summary
    puts [exec cat $out_dir/summary.txt]
    if {$broken} {
        exit 2
    }
    exit $failed
}

################################################################
# One corner: load the design
################################################################

if {$corner ni {slow fast}} {
    give_up "unknown corner $corner (slow or fast)"
}
set corner_code [dict get {slow SS fast FF} $corner]
set development [env_or FLAT_CLOCK_DEV 0]
file mkdir $out_dir
file delete -force $out_dir/${corner}.figures

# Check the input files
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set inputs [list $tile_netlist $tile_spef]
if {$mode eq "flat"} {
    set top_netlist $::env(TOP_NETLIST)
    set top_spef $::env(TOP_SPEF)
    lappend inputs $top_netlist
    if {![file exists $top_spef]} {
        if {!$development} {
            give_up "no top SPEF $top_spef (a development run without it needs --dev)"
        }
        say "no top SPEF, so the top's nets go without parasitics (development run)"
        set top_spef ""
    }
}
foreach file $inputs {
    if {![file exists $file]} {
        give_up "missing input $file"
    }
}

# Read the corner's libraries
# Every ASAP7 Liberty file warns about timing groups on output pins
# (1212), which say nothing about this design.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT SLVT RVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_${version}.lib*]
        if {[llength $matches] != 1} {
            give_up "expected one $group $vt $corner_code library, found [llength $matches]"
        }
        lappend lib_files [lindex $matches 0]
    }
}
if {$mode eq "flat"} {
    # The SRAM has one typical view, read at both corners
    lappend lib_files $lib_dir/fakeram7_64x256.lib
}
say "reading [llength $lib_files] libraries at $corner_code"
foreach file $lib_files {
    if {![file exists $file] || [catch {read_liberty $file} message]} {
        give_up "cannot read $file"
    }
}

# Link the netlists
# The tile's own netlist stands in for its timing view, so black boxes
# would hide the tile's clock tree and must stop the run.
set netlist_files [expr {$mode eq "flat" ? [list $top_netlist $tile_netlist] : [list $tile_netlist]}]
foreach file $netlist_files {
    say "reading $file"
    if {[catch {read_verilog $file}]} {
        give_up "cannot read $file"
    }
}
set top_name [expr {$mode eq "flat" ? "cbr_top" : "cbr_tile"}]
if {[catch {link_design -no_black_boxes $top_name} linked] || !$linked} {
    give_up "cannot link $top_name without black boxes"
}
set cell_count [llength [get_cells -hierarchical *]]
say "linked $top_name, $cell_count instances"

# Find the tile instances
if {$mode eq "flat"} {
    set tiles {}
    foreach cell [get_cells u_tile_*] {
        set name [get_full_name $cell]
        if {[regexp {^u_tile_\d+$} $name] && [get_property $cell ref_name] eq "cbr_tile"} {
            lappend tiles $name
        }
    }
    set tiles [lsort -dictionary $tiles]
    if {[llength $tiles] != 16} {
        give_up "expected 16 cbr_tile instances, found [llength $tiles]"
    }
} else {
    set tiles {""}
}

# Read the parasitics, the top first
# A tile's nets that leave through its ports join the top's networks
# through the tile pins, so the top's networks must exist before the
# tiles are read.
set spef_messages ""
if {$mode eq "flat" && $top_spef ne ""} {
    say "reading $top_spef"
    sta::redirect_string_begin
    set spef_failed [catch {read_spef $top_spef}]
    append spef_messages [sta::redirect_string_end]
    if {$spef_failed} {
        give_up "cannot read $top_spef"
    }
}
foreach tile $tiles {
    if {$tile eq ""} {
        say "reading $tile_spef"
        sta::redirect_string_begin
        set spef_failed [catch {read_spef $tile_spef}]
    } else {
        say "reading $tile_spef for $tile"
        sta::redirect_string_begin
        set spef_failed [catch {read_spef -path $tile $tile_spef}]
    }
    append spef_messages [sta::redirect_string_end]
    if {$spef_failed} {
        give_up "cannot read $tile_spef"
    }
}
set spef_warnings [regexp -all -line {^Warning} $spef_messages]
if {$spef_warnings > 0} {
    foreach text [lrange [regexp -all -inline -line {^Warning.*$} $spef_messages] 0 19] {
        say "  $text"
    }
    give_up "$spef_warnings warnings while reading the parasitics (first 20 above)"
}

# Check the annotation
# Drivers with no load (unused inputs, the tree's dummy loads) have no
# wire to annotate and are not counted. Every other driver must be fully
# annotated. The report lists each partially annotated driver followed by
# its unannotated loads, indented one more space.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out_dir/${corner}_annotation.txt w]
puts -nonewline $channel $annotation
close $channel
set section ""
set unannotated {}
set partial {}
set listed 0
foreach text [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> count]} {
        set section unannotated
        incr listed $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> count]} {
        set section partial
        incr listed $count
    } elseif {[regexp {^ (\S+)$} $text -> name] && $section ne ""} {
        lappend $section $name
    } elseif {[regexp {^  (\S+)$} $text] && $section eq "partial"} {
        continue
    } elseif {$text ne ""} {
        give_up "unexpected annotation report line '$text'"
    }
}
if {$section eq "" || $listed != [llength $unannotated] + [llength $partial]} {
    give_up "cannot read the annotation report"
}
set loaded_unannotated {}
foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq "" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
        lappend loaded_unannotated $name
    }
}
set missing [expr {[llength $loaded_unannotated] + [llength $partial]}]
set unloaded [expr {[llength $unannotated] - [llength $loaded_unannotated]}]
say "parasitics: $missing loaded drivers not fully annotated, $unloaded drivers without load skipped"
if {$mode eq "flat"} {
    set parasitics [expr {$top_spef eq "" ? "tile SPEF at 16 instances, no top SPEF" : "top SPEF, tile SPEF at 16 instances"}]
} else {
    set parasitics "tile SPEF"
}
append parasitics ", $missing loaded drivers not fully annotated"
if {$missing > 0} {
    foreach name [lrange [concat $loaded_unannotated $partial] 0 19] {
        say "  not annotated: $name"
    }
    if {!$development} {
        give_up "$missing loaded drivers without full parasitics (first 20 above)"
    }
    say "continuing as a development run"
}

# Define the clock
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]

################################################################
# Clock pins
################################################################

# Collect flip-flop, latch and SRAM clock pins
# all_registers counts the SRAMs among the registers, because they have
# clocked arcs, so they are taken out and kept apart.
set clock_pins {}
set srams {}
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $pin] != 1} {
        give_up "no single clock pin on SRAM [get_full_name $cell]"
    }
    lappend clock_pins $pin sram
    lappend srams $cell $pin
    lappend sram_pins [get_full_name $pin]
}
set expected_srams [expr {$mode eq "flat" ? 12 : 0}]
if {[llength $srams] != 2 * $expected_srams} {
    give_up "expected $expected_srams SRAMs, found [expr {[llength $srams] / 2}]"
}
foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact $sram_pins [get_full_name $pin]] < 0} {
        lappend clock_pins $pin register
    }
}

# Group the clock pins by tile instance
set group_names [concat top sram $tiles]
foreach group $group_names {
    set members($group) {}
}
set instance_clock [dict create]
foreach {pin kind} $clock_pins {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    dict set instance_clock $instance $name
    set is_clock_pin($name) 1
    if {$kind eq "sram"} {
        set group sram
    } elseif {$mode eq "tile"} {
        set group ""
    } elseif {[regexp {^(u_tile_\d+)/} $name -> tile]} {
        set group $tile
    } else {
        set group top
    }
    lappend members($group) $name
}
foreach tile $tiles {
    if {[llength $members($tile)] == 0} {
        give_up "no clock pins found in [expr {$tile eq "" ? "the tile" : $tile}]"
    }
}
set pin_count [expr {[llength $clock_pins] / 2}]
set tile_count [expr {$pin_count - [llength $members(top)] - [llength $members(sram)]}]
say "$pin_count clock pins: [llength $members(top)] top registers, [llength $members(sram)] SRAMs,\
     $tile_count tile registers"

# Find the first cells behind each tile's clock pin
foreach tile $tiles {
    set net_name [expr {$tile eq "" ? "clk" : "$tile/clk"}]
    set net [get_nets -quiet $net_name]
    set entry($tile) {}
    if {$net ne ""} {
        set entry($tile) [get_pins -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    }
    if {[llength $entry($tile)] == 0} {
        give_up "no cell on the clock net $net_name"
    }
}

# Find the registers on each side of every SRAM
# Only flip-flops and latches count as drivers and loads. Other
# startpoints and endpoints are counted and shown.
foreach {cell clock_pin} $srams {
    set sram [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set drivers($sram) {}
    set other_drivers($sram) 0
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        set name [get_full_name $pin]
        if {[info exists is_clock_pin($name)] && [lsearch -exact $members(sram) $name] < 0} {
            lappend drivers($sram) $name
        } else {
            incr other_drivers($sram)
        }
    }
    set loads($sram) {}
    set other_loads($sram) 0
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        set name [get_full_name $pin]
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        set clock_name [expr {[dict exists $instance_clock $instance] ? [dict get $instance_clock $instance] : ""}]
        if {$clock_name ne "" && [lsearch -exact $members(sram) $clock_name] < 0} {
            lappend loads($sram) $clock_name
        } else {
            incr other_loads($sram)
        }
    }
    set drivers($sram) [lsort -unique $drivers($sram)]
    set loads($sram) [lsort -unique $loads($sram)]
    if {[llength $drivers($sram)] == 0} {
        give_up "no register drives SRAM $sram"
    }
}
if {$mode eq "flat"} {
    say "traced the registers around [expr {[llength $srams] / 2}] SRAMs"
}

# Find the clock center, the common point of every branch
set center_pin ""
set center_name ""
if {$mode eq "flat"} {
    set center_cell [get_cells -quiet clk_center]
    if {$center_cell ne ""} {
        set center_pin [get_pins -of_objects $center_cell -filter "direction == output"]
        if {[llength $center_pin] != 1} {
            give_up "no single output pin on clk_center"
        }
        set center_name [get_full_name $center_pin]
        say "derate counted from $center_name"
    } else {
        set center_name "the clk port"
        say "no clk_center instance, so the derate is counted from the clk port"
    }
}

# Find the clock gates
set gate_clock [dict create]
if {$mode eq "flat"} {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
        set pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {[llength $pin] != 1} {
            give_up "no single clock pin on clock gate [get_full_name $cell]"
        }
        dict set gate_clock [get_full_name $cell] [get_full_name $pin]
    }
}

# Trace the port registers and the gates enabled from a port
set port_inputs {}
set port_registers {}
set port_gates {}
set port_other {}
set port_counts [dict create input 0 output 0 gate 0]
if {$mode eq "flat"} {
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni {clk rst_n scan_en} && ![string match scan_in* $name]} {
            lappend port_inputs $port
        }
    }
    if {[llength $port_inputs] == 0} {
        give_up "no functional input ports"
    }
    foreach pin [get_fanout -from $port_inputs -flat -endpoints_only] {
        set name [get_full_name $pin]
        set split [string last / $name]
        set instance [string range $name 0 [expr {$split - 1}]]
        set pin_name [string range $name [expr {$split + 1}] end]
        if {[dict exists $gate_clock $instance] && $pin_name eq "ENA"} {
            lappend port_gates [dict get $gate_clock $instance]
            dict incr port_counts gate
        } elseif {$pin_name eq "D" && [dict exists $instance_clock $instance]
                  && [lsearch -exact $members(sram) [dict get $instance_clock $instance]] < 0} {
            lappend port_registers [dict get $instance_clock $instance]
            dict incr port_counts input
        } else {
            lappend port_other $name
        }
    }
    # Leave out scan_out, which functional mode holds at 0 through scan_en
    set port_outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend port_outputs $port
        }
    }
    foreach pin [get_fanin -to $port_outputs -flat -startpoints_only] {
        set name [get_full_name $pin]
        if {[info exists is_clock_pin($name)] && [lsearch -exact $members(sram) $name] < 0} {
            lappend port_registers $name
            dict incr port_counts output
        } else {
            lappend port_other $name
        }
    }
    set port_registers [lsort -unique $port_registers]
    set port_gates [lsort -unique $port_gates]
    say "port group: [llength $port_registers] registers and [llength $port_gates] clock gates\
         ([dict get $port_counts input] inputs, [dict get $port_counts output] outputs,\
         [dict get $port_counts gate] gate enables, [llength $port_other] other pins)"
}

################################################################
# Measure
################################################################

# Find the earliest and latest of a list of clock pins
proc spread {names arrivals} {
    set low ""
    set high ""
    foreach name $names {
        set value [dict get $arrivals $name]
        if {$low eq "" || $value < $low} {
            set low $value
            set low_name $name
        }
        if {$high eq "" || $value > $high} {
            set high $value
            set high_name $name
        }
    }
    return [list $low $high [expr {$high - $low}] $low_name $high_name]
}

# Judge one figure against its limit, or show it without a limit
proc judge {channel label value limit sense} {
    upvar failures failures checks checks
    if {$sense eq "shown"} {
        set result shown
        set limit_text -
    } elseif {$value eq ""} {
        set result "not measured"
        set limit_text "$sense $limit"
        lappend failures "$label not measured"
    } elseif {($sense eq "max" && $value <= $limit) || ($sense eq "min" && $value >= $limit)} {
        set result pass
        set limit_text "$sense $limit"
    } else {
        set result FAIL
        set limit_text "$sense $limit"
        lappend failures "$label [ps $value] ps against $limit ps"
    }
    lappend checks [list $label $value $limit_text $result]
    puts $channel [format "%-44s %10s %10s  %s" $label [ps_or_dash $value] $limit_text $result]
}

# Read the rising arrival at a clock pin, or say why there is none
# A pin that the clock does not reach, or reaches inverted, cannot be
# timed as a rising edge and fails the run.
proc rising_arrival {pin} {
    if {[llength [get_property $pin clocks]] == 0} {
        return unclocked
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise >= $fall} {
        return inverted
    }
    return $rise
}

# Read the arrival at every sink
say "timing the clock tree"
set late {}
set early {}
set unclocked {}
set inverted {}
foreach {pin kind} $clock_pins {
    set name [get_full_name $pin]
    set rise [rising_arrival $pin]
    if {$rise eq "unclocked" || $rise eq "inverted"} {
        lappend $rise $name
        continue
    }
    dict set late $name $rise
    dict set early $name [get_property $pin arrival_min_rise]
}
set gate_late {}
foreach name $port_gates {
    set rise [rising_arrival [get_pins $name]]
    if {$rise eq "unclocked" || $rise eq "inverted"} {
        lappend $rise $name
        continue
    }
    dict set gate_late $name $rise
}

set channel [open $out_dir/${corner}.rpt w]
puts $channel "Clock arrival, $mode mode, $corner corner ($corner_code)"
puts $channel "Netlists: [join $netlist_files {, }]"
puts $channel "Parasitics: $parasitics"
puts $channel "Instances: $cell_count"
puts $channel "Limits: $limits"
puts $channel ""
set failures {}
set checks {}
if {[llength $unclocked] > 0 || [llength $inverted] > 0} {
    puts $channel "Clock pins not reached by clk: [llength $unclocked]"
    foreach name [lrange $unclocked 0 19] {
        puts $channel "  $name"
    }
    puts $channel "Clock pins reached with the clock inverted: [llength $inverted]"
    foreach name [lrange $inverted 0 19] {
        puts $channel "  $name"
    }
    puts $channel ""
    lappend failures "[expr {[llength $unclocked] + [llength $inverted]}] clock pins not timed"
}

# Summarize the whole design and each group
set all_names [dict keys $late]
if {[llength $all_names] == 0} {
    give_up "no clock pin could be timed"
}
lassign [spread $all_names $late] low high skew low_name high_name
lassign [spread $all_names $early] early_low

puts $channel "Rising arrival at the sinks without derate, ps from clk (late arrival unless noted)"
puts $channel ""
puts $channel [format "%-28s %8s %8s %8s %8s" group count min max spread]
foreach group $group_names {
    set names [lmap name $members($group) {expr {[dict exists $late $name] ? $name : [continue]}}]
    if {[llength $names] == 0} {
        continue
    }
    lassign [spread $names $late] group_low group_high group_spread
    set label [dict get [dict create $group $group top "top flip-flops and latches" \
                             sram SRAMs "" "tile flip-flops and latches"] $group]
    puts $channel [format "%-28s %8d %8s %8s %8s" $label [llength $names] \
                       [ps $group_low] [ps $group_high] [ps $group_spread]]
}
puts $channel [format "%-28s %8d %8s %8s %8s" "all sinks" [llength $all_names] \
                   [ps $low] [ps $high] [ps $skew]]
puts $channel ""
puts $channel "Earliest: [ps $low] ps at $low_name"
puts $channel "Latest: [ps $high] ps at $high_name"
puts $channel "Earliest early arrival: [ps $early_low] ps, so late minus early spans [ps [expr {$high - $early_low}]] ps"

# Derate the part of each path below the clock center
# Every pair of sinks is taken to share only the path to the clock center,
# which is conservative for pairs that share more of their path.
set derated ""
if {$mode eq "flat"} {
    set center_arrival 0.0
    if {$center_pin ne ""} {
        set center_arrival [rising_arrival $center_pin]
        if {![string is double -strict $center_arrival]} {
            give_up "the clock reaches $center_name $center_arrival"
        }
    }
    set derated_high [expr {$center_arrival + $derate_late * ($high - $center_arrival)}]
    set derated_low [expr {$center_arrival + $derate_early * ($low - $center_arrival)}]
    set derated [expr {$derated_high - $derated_low}]
    puts $channel ""
    puts $channel "Spread with the derate, $derate_early early and $derate_late late below $center_name at [ps $center_arrival] ps"
    puts $channel "  latest [ps $derated_high] ps, earliest [ps $derated_low] ps, spread [ps $derated] ps (nominal [ps $skew] ps)"
    puts $channel "  Taking $center_name as the common point of every pair is conservative"
    puts $channel "  for pairs that share more of their path."
}

# Time the port group
set port_spread ""
if {$mode eq "flat"} {
    set port_late {}
    foreach name $port_registers {
        if {[dict exists $late $name]} {
            dict set port_late $name [dict get $late $name]
        }
    }
    set port_late [dict merge $port_late $gate_late]
    puts $channel ""
    puts $channel "Port group: [llength $port_registers] registers and [llength $port_gates] clock gates,\
                   [dict size $port_late] timed"
    if {[dict size $port_late] > 0} {
        lassign [spread [dict keys $port_late] $port_late] port_low port_high port_spread port_low_name port_high_name
        puts $channel "  earliest [ps $port_low] ps at $port_low_name"
        puts $channel "  latest [ps $port_high] ps at $port_high_name"
        puts $channel "  spread [ps $port_spread] ps"
    }
    set in_tiles [llength [lsearch -all -regexp $port_registers {^u_tile_\d+/}]]
    puts $channel "  $in_tiles of the registers are inside tile instances"
    puts $channel "  other pins on the port paths, not in the group: [llength $port_other]"
    foreach name [lrange $port_other 0 19] {
        puts $channel "    $name"
    }
}

# Time the tile clock pins and the tree inside each tile
puts $channel ""
puts $channel "Tile clock pins, arrival at the first cells behind the pin, and the tile's sinks"
puts $channel ""
puts $channel [format "%-10s %10s %10s %10s %10s %10s" tile pin earliest latest inside skew]
foreach tile $tiles {
    set pin_arrival ""
    foreach pin $entry($tile) {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            give_up "no clock arrival at [get_full_name $pin]"
        }
        if {$pin_arrival eq "" || $value < $pin_arrival} {
            set pin_arrival $value
        }
    }
    set names [lmap name $members($tile) {expr {[dict exists $late $name] ? $name : [continue]}}]
    if {[llength $names] == 0} {
        lappend failures "no timed sink in [expr {$tile eq "" ? "the tile" : $tile}]"
        continue
    }
    lassign [spread $names $late] tile_low tile_high tile_skew
    puts $channel [format "%-10s %10s %10s %10s %10s %10s" [expr {$tile eq "" ? "cbr_tile" : $tile}] \
                       [ps $pin_arrival] [ps $tile_low] [ps $tile_high] \
                       [ps [expr {$tile_high - $pin_arrival}]] [ps $tile_skew]]
}

# Measure the SRAM clock lead
# The lead is the mean arrival of the flops that drive the SRAM minus the
# arrival at its clock pin. The least and most single driver are shown.
set lead_low ""
set lead_high ""
if {$mode eq "flat"} {
    puts $channel ""
    puts $channel "SRAM clock lead before the flops that drive it"
    puts $channel ""
    puts $channel [format "%-38s %8s %8s %8s %8s %8s %8s %8s %8s" SRAM clock drivers \
                       lead "min" "max" loads "min" "max"]
    foreach {cell clock_pin} $srams {
        set sram [get_full_name $cell]
        set clock_name [get_full_name $clock_pin]
        if {![dict exists $late $clock_name]} {
            continue
        }
        set sram_arrival [dict get $late $clock_name]
        set driver_leads [lmap name $drivers($sram) {
            expr {[dict exists $late $name] ? [dict get $late $name] - $sram_arrival : [continue]}
        }]
        set load_leads [lmap name $loads($sram) {
            expr {[dict exists $late $name] ? [dict get $late $name] - $sram_arrival : [continue]}
        }]
        if {[llength $driver_leads] == 0} {
            lappend failures "no timed driver at SRAM $sram"
            continue
        }
        set lead [expr {[tcl::mathop::+ {*}$driver_leads] / [llength $driver_leads]}]
        if {[llength $load_leads] > 0} {
            set load_text [format "%8d %8s %8s" [llength $load_leads] \
                               [ps [tcl::mathfunc::min {*}$load_leads]] [ps [tcl::mathfunc::max {*}$load_leads]]]
        } else {
            set load_text [format "%8d %8s %8s" 0 - -]
        }
        puts $channel [format "%-38s %8s %8d %8s %8s %8s %s" $sram [ps $sram_arrival] \
                           [llength $driver_leads] [ps $lead] [ps [tcl::mathfunc::min {*}$driver_leads]] \
                           [ps [tcl::mathfunc::max {*}$driver_leads]] $load_text]
        if {$other_drivers($sram) > 0 || $other_loads($sram) > 0} {
            puts $channel "  also $other_drivers($sram) other startpoints and $other_loads($sram) other endpoints"
        }
        if {$lead_low eq "" || $lead < $lead_low} {
            set lead_low $lead
        }
        if {$lead_high eq "" || $lead > $lead_high} {
            set lead_high $lead
        }
    }
}

# Time the data paths between registers
# scan_en is held at 0, as in the functional mode. The ports carry no
# budget here, so only paths from a register to a register, SRAM or clock
# gate are timed, with no uncertainty and no derate. The figures are
# shown and not judged: they compare with the same script's tile mode
# (make tile-clock), not with sign-off, which times the tiles by their
# views. The worst paths are searched among the worst few thousand
# endpoints; a group without an endpoint among them is shown as a bound.
set path_search 5000
if {[llength [get_ports -quiet scan_en]] == 1} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    give_up "no scan_en port to hold at 0"
}
proc worst_paths {min_max count} {
    global tile_pattern
    set paths [find_timing_paths -path_delay $min_max -group_path_count $count \
                   -endpoint_path_count 1 -sort_by_slack]
    set found {}
    set last ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            continue
        }
        set last $slack
        set end [get_full_name [get_property $path endpoint]]
        set group [expr {[regexp $tile_pattern $end] ? "tile" : "other"}]
        if {![dict exists $found $group]} {
            set start [get_full_name [get_property $path startpoint]]
            dict set found $group [list $slack $start $end]
        }
    }
    return [list $found $last [llength $paths]]
}
set tile_pattern [expr {$mode eq "flat" ? {^u_tile_\d+/} : {.}}]
say "timing the register paths"
set path_rows {}
foreach min_max [expr {$corner eq "slow" ? {min max} : {min}}] {
    lassign [worst_paths $min_max $path_search] found last searched
    set check [dict get {min hold max setup} $min_max]
    puts $channel ""
    puts $channel "Worst $check paths between registers, scan_en at 0, no uncertainty or derate ($searched endpoints searched)"
    foreach group [expr {$mode eq "flat" ? {tile other} : {tile}}] {
        set label [dict get {tile "into a tile" other "into top or SRAM"} $group]
        if {$mode ne "flat"} {
            set label "inside the tile"
        }
        if {[dict exists $found $group]} {
            lassign [dict get $found $group] slack start end
            puts $channel "  $label: [ps $slack] ps, $start to $end"
            lappend path_rows [list "$check slack, $label" $slack]
        } elseif {$last ne "" && $searched == $path_search} {
            puts $channel "  $label: above [ps $last] ps (no endpoint among the $searched searched)"
            lappend path_rows [list "$check slack, $label, bound" $last]
        } else {
            puts $channel "  $label: no timed path"
            lappend path_rows [list "$check slack, $label" ""]
        }
    }
}

# Time the hold paths into one named pin of the tile
# FLAT_CLOCK_HOLD_TO names a pin inside the tile, such as the endpoint of
# sign-off's worst hold path of the tile alone. Its worst hold slack is
# shown for the tile alone, or over the 16 instances in flat mode, so that
# the same endpoint can be set against itself alone and in the top.
set hold_to [env_or FLAT_CLOCK_HOLD_TO ""]
if {$hold_to ne ""} {
    set pattern [string map {[ {\[} ] {\]}} $hold_to]
    set named_worst ""
    puts $channel ""
    puts $channel "Hold paths into $hold_to, scan_en at 0, no uncertainty or derate"
    foreach tile $tiles {
        set name [expr {$tile eq "" ? $pattern : "$tile/$pattern"}]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            give_up "expected one pin $name, found [llength $pin]"
        }
        set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] != 1 || ![string is double -strict [get_property [lindex $paths 0] slack]]} {
            give_up "no timed hold path into $name"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts $channel "  [ps $slack] ps from [get_full_name [get_property $path startpoint]] to [get_full_name $pin]"
        if {$named_worst eq "" || $slack < $named_worst} {
            set named_worst $slack
        }
    }
    lappend path_rows [list "hold slack, named tile pin" $named_worst]
}

# Judge the corner
puts $channel ""
puts $channel [format "%-44s %10s %10s  %s" check value limit result]
set slow [expr {$corner eq "slow"}]
if {$mode eq "flat"} {
    judge $channel "insertion, every sink" $high $max_insertion [expr {$slow ? "max" : "shown"}]
    judge $channel "spread, every sink" $skew [expr {$slow ? $max_spread_slow : $max_spread_fast}] max
    judge $channel "spread with the derate, every sink" $derated $max_derated_spread max
    judge $channel "spread of the port group" $port_spread $max_port_spread max
    judge $channel "SRAM lead before its drivers, least" $lead_low $min_lead min
    judge $channel "SRAM lead before its drivers, most" $lead_high $max_lead [expr {$slow ? "max" : "shown"}]
} else {
    judge $channel "insertion inside the tile" $high $max_insertion [expr {$slow ? "max" : "shown"}]
    judge $channel "skew inside the tile" $skew $max_spread_slow [expr {$slow ? "max" : "shown"}]
}
foreach row $path_rows {
    lassign $row label value
    judge $channel $label $value - shown
}
set result [expr {[llength $failures] == 0 ? "pass" : "FAIL"}]
puts $channel ""
puts $channel "Result: $result"
foreach failure $failures {
    puts $channel "  $failure"
}
close $channel
set lead_text [expr {$lead_low eq "" ? "" : ", SRAM lead [ps $lead_low] to [ps $lead_high] ps"}]
set derated_text [expr {$derated eq "" ? "" : " ([ps $derated] ps derated)"}]
set port_text [expr {$port_spread eq "" ? "" : ", port group [ps $port_spread] ps"}]
say "insertion [ps $high] ps, spread [ps $skew] ps$derated_text$port_text$lead_text, $result"

# Hand the arrivals and the figures to the summary
set channel [open $out_dir/${corner}.arrivals w]
dict for {name value} $late {
    puts $channel [list $name $value]
}
close $channel
set seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
set row [dict create insertion $high spread $skew derated $derated port $port_spread \
             lead_low $lead_low lead_high $lead_high sinks [llength $all_names]]
set channel [open $out_dir/${corner}.figures w]
puts $channel [dict create netlists [join $netlist_files ", "] parasitics $parasitics limits $limits \
                   development [expr {$missing > 0}] seconds $seconds checks $checks row $row]
close $channel
say "reports in $out_dir"
exit [expr {$result eq "pass" ? 0 : 1}]
