# cbr_top clock tree completion and timing repair

set block [ord::get_db_block]

# Find the flops that drive an instance's inputs through logic
proc driving_flops {inst} {
    set flops {}
    set seen [dict create]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops $driver
            } elseif {![string match ICG* $master] && [[$driver getMaster] getType] eq "CORE"} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# Mean clock arrival over pins, in ps at the slow corner
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Read the tile's clock insertion delay from its slow timing view
# The midpoint of its shortest and longest insertion stands for the mean.
set channel [open $::env(TILE_VIEWS)/cbr_tile_slow.lib]
set view [read $channel]
close $channel
set insertion {}
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $view -> value]} {
        error "cts.tcl: no $kind clock insertion delay in the tile's slow view"
    }
    lappend insertion $value
}
set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

set clock_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]

# Place a clock buffer and move its loads onto its output
proc clock_buffer {name master_name x y loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    return [$inst findITerm A]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build the tiles' tree by hand
# The tiles stand in eight columns of two. The tree runs from the port down
# the middle column channel to the channel between the tile rows, and from
# there as an H-tree along that channel: halves, quarters, column pairs and
# columns, each column buffer driving a buffer at each of its two tile pins.
# Runs over 120 um get a repeater half way, on both sides alike.
set tiles {}
foreach iterm $::tile_clock_pins {
    lassign [iterm_center $iterm] x y
    lappend tiles [list $x $y $iterm]
}
set tiles [lsort -integer -index 0 $tiles]
set columns {}
set channel_y 0
for {set c 0} {$c < 8} {incr c} {
    set pair [lsort -integer -index 1 -decreasing [lrange $tiles [expr {2 * $c}] [expr {2 * $c + 1}]]]
    set north [lindex $pair 0 2]
    set south [lindex $pair 1 2]
    set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    lappend columns [list $x $north $south]
    set channel_y [expr {$channel_y + ([[[$north getInst] getBBox] yMin] + [[[$south getInst] getBBox] yMax]) / 16}]
}
set ::repeat_distance [expr {120 * $dbu}]

# Drive loads from a buffer at (x, y), with a repeater half way if the
# farthest load is far off
proc tree_level {name x y loads} {
    global repeat_distance
    set far 0
    foreach iterm $loads {
        lassign [iterm_center $iterm] lx ly
        set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
    }
    if {$far > $repeat_distance && [llength $loads] > 1} {
        set repeated {}
        set index 0
        foreach iterm $loads {
            lassign [iterm_center $iterm] lx ly
            lappend repeated [clock_buffer "${name}_repeat_$index" BUFx16f_ASAP7_75t_L \
                [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}] [list $iterm]]
            incr index
        }
        set loads $repeated
    }
    return [clock_buffer $name BUFx16f_ASAP7_75t_L $x $y $loads]
}

set level {}
set index 0
foreach column $columns {
    lassign $column x north south
    set pins {}
    foreach pin [list $north $south] {
        lassign [iterm_center $pin] px py
        set side [expr {$pin eq $north ? "north" : "south"}]
        lappend pins [clock_buffer "clk_tile_${index}_$side" BUFx12_ASAP7_75t_L $px [expr {$py + ($side eq "north" ? -1 : 1) * 2 * $dbu}] [list $pin]]
    }
    lappend level [list $x [tree_level clk_tile_column_$index $x $channel_y $pins]]
    incr index
}
set depth 0
while {[llength $level] > 1} {
    set next {}
    for {set i 0} {$i < [llength $level]} {incr i 2} {
        lassign [lindex $level $i] x0 pin0
        lassign [lindex $level [expr {$i + 1}]] x1 pin1
        set x [expr {($x0 + $x1) / 2}]
        lappend next [list $x [tree_level clk_tile_level${depth}_[expr {$i / 2}] $x $channel_y [list $pin0 $pin1]]]
    }
    set level $next
    incr depth
}
lassign [lindex $level 0] center_x center_pin
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 3 * $dbu}]
set trunk $center_pin
set steps [expr {int(($port_y - $channel_y) / $::repeat_distance)}]
for {set step $steps} {$step >= 1} {incr step -1} {
    set trunk [clock_buffer clk_tile_trunk_$step BUFx16f_ASAP7_75t_L $center_x \
        [expr {$channel_y + $step * ($port_y - $channel_y) / ($steps + 1)}] [list $trunk]]
}
set tile_root [clock_buffer clk_tile_root BUFx16f_ASAP7_75t_L $port_x $port_y [list $trunk]]
$tile_root connect $clock_net
detailed_placement
puts "cts.tcl: tile tree built, $depth H-tree levels, $steps trunk repeaters"

# Balance the gated groups of the register tree
# The tree builder left the groups behind each clock gate up to 160 ps
# apart. Each group is keyed by its clock gate, or for ungated flops by
# their leaf buffer, and buffers go in front of that cell until the group's
# mean arrival is within 10 ps of the latest group's.
proc group_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
estimate_parasitics -placement
unset_timing_derate
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set key [group_driver $net]
    set walk $key
    while {$walk ne "" && [string match BUF* [[$walk getMaster] getName]]} {
        set walk [group_driver [[$walk findITerm A] getNet]]
        if {$walk ne "" && [string match ICG* [[$walk getMaster] getName]]} {
            set key $walk
            break
        }
    }
    if {$key eq ""} {
        continue
    }
    dict lappend groups [$key getName] [get_pins "[$inst getName]/CLK"]
}
set latest 0.0
dict for {name pins} $groups {
    set latest [expr {max($latest, [mean_arrival $pins])}]
}
set group_buffers 0
dict for {name pins} $groups {
    set inst [$block findInst $name]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    for {set step 0} {$step < 12} {incr step} {
        if {[mean_arrival $pins] > $latest - 10.0} {
            break
        }
        set load [get_pins "[$inst getName]/$input"]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $load] \
            -buffer_name clk_group_delay_$group_buffers -net_name clk_group_delay_$group_buffers
        [sta::sta_to_db_net [get_nets -of_objects $load]] setSigType CLOCK
        incr group_buffers
        estimate_parasitics -placement
    }
}
detailed_placement
puts [format "cts.tcl: %d register groups, latest at %.1f ps, %d delay buffers" \
    [dict size $groups] $latest $group_buffers]

# Balance the top's flops against the tile flops
# A tile flop is clocked at its pin's arrival plus the tile's own insertion
# delay. Buffers go in front of whichever tree is early, one at a time, until
# the mean arrivals agree within a buffer delay.
estimate_parasitics -placement
unset_timing_derate
set flop_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flop_pins [get_pins "[$inst getName]/CLK"]
    }
}
set tile_pins {}
foreach iterm $::tile_clock_pins {
    lappend tile_pins [get_pins "[[$iterm getInst] getName]/clk"]
}
report_clock_latency -digits 1
set delay_count 0
for {set step 0} {$step < 40} {incr step} {
    set top_arrival [mean_arrival $flop_pins]
    set tile_arrival [expr {[mean_arrival $tile_pins] + $tile_insertion}]
    puts [format "cts.tcl: top flops at %.1f ps, tile flops at %.1f ps (pins plus %.1f)" \
        $top_arrival $tile_arrival $tile_insertion]
    if {abs($tile_arrival - $top_arrival) < 10.0} {
        break
    }
    set loads {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {($tile_arrival > $top_arrival) != ([$inst getName] eq "clk_tile_root")} {
            lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set port_xy [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 1.0}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location $port_xy \
        -buffer_name clk_balance_$step -net_name clk_balance_$step
    [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
    incr delay_count
    estimate_parasitics -placement
}
detailed_placement
puts "cts.tcl: $delay_count balancing buffers"

# Collect the ungated nets of the register tree
# Every net reached from clk through buffers alone is a candidate, except
# those that reach a tile's clock pin directly.
proc register_tree_nets {block} {
    set nets {}
    set queue [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set to_tile 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "cbr_tile" || [string match clk_tile_* [[$iterm getInst] getName]]} {
                set to_tile 1
            } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {!$to_tile} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock arrival at the pin that drives a net, in ps at the slow corner
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return 0.0
}

# Hang each SRAM on the register tree
# The SRAM clock pin must lead the flops that drive the SRAM by 30 to 50 ps.
# Each SRAM gets a buffer of its own just above the corner that holds its
# clock pin. The buffer is fed from the ungated tree net within 150 um whose
# arrival, plus the buffer and about 0.2 ps for each micron of wire, comes
# closest to 40 ps ahead of the mean arrival at those flops.
estimate_parasitics -placement
unset_timing_derate
set candidates {}
foreach net [register_tree_nets $block] {
    set driver_box ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_box [[$iterm getInst] getBBox]
        }
    }
    if {$driver_box eq ""} {
        continue
    }
    lappend candidates [list $net [net_arrival $net] \
        [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
        [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
}
puts "cts.tcl: [llength $candidates] register tree nets to hang SRAMs on"
set buffer_delay 25.0
foreach iterm $::sram_clock_pins {
    set sram [$iterm getInst]
    set flops [driving_flops $sram]
    if {[llength $flops] == 0} {
        error "cts.tcl: no flop drives [$sram getName]"
    }
    set flop_pins {}
    foreach inst $flops {
        lappend flop_pins [get_pins "[$inst getName]/CLK"]
    }
    set flop_arrival [mean_arrival $flop_pins]
    set target [expr {$flop_arrival - 40.0}]
    lassign [iterm_center $iterm] pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > 150.0} {
            continue
        }
        set cost [expr {abs($arrival + $buffer_delay + 0.2 * $distance - $target)}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "cts.tcl: no register tree net within 150 um of [$sram getName]"
    }
    lassign $best net arrival
    set name "clk_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
    set input [clock_buffer $name BUFx12_ASAP7_75t_L $pin_x [expr {[[$sram getBBox] yMax] + 2 * $dbu}] [list $iterm]]
    $input connect $net
    # Correct the pick by the measured miss, a few times
    set sram_pin [get_pins "[$sram getName]/clk"]
    set offset 0.0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set miss [expr {[get_property $sram_pin arrival_max_rise] - $target}]
        if {abs($miss) < 8.0} {
            break
        }
        set offset [expr {$offset + $miss}]
        set best_cost 1e9
        foreach candidate $candidates {
            lassign $candidate candidate_net candidate_arrival x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > 150.0} {
                continue
            }
            set cost [expr {abs($candidate_arrival + $buffer_delay + 0.2 * $distance + $offset - $target)}]
            if {$cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        lassign $best net arrival
        $input disconnect
        $input connect $net
    }
    puts [format "cts.tcl: %s from %s, clock pin at %.1f ps, %d driving flops at %.1f ps" \
        [$sram getName] [$net getName] [get_property $sram_pin arrival_max_rise] [llength $flops] $flop_arrival]
}
detailed_placement

# Time the ports from the built tree
# The flow has dropped SDC_FILE by this stage, so the path comes in as
# TOP_SDC. The port budgets then count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)
puts "cts.tcl: port budgets from [get_full_name [lindex [at_mean_arrival clk] end]]"

# Repair setup and hold on the propagated clock
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 60

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
