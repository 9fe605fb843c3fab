# cbr_top clock tree completion and timing repair

source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set block [ord::get_db_block]

# Time the tree with its wires
# The tree builder finds nothing left to build, so it leaves the clock
# ideal, and the estimator skips the nets of an ideal clock. Until P6 every
# arrival below was read on clock nets without wire: a merge flop read
# 255 ps at SS here and 460 ps once the wires were estimated, and P4's SRAM
# leads, set to 30 to 50 ps here, spread from -71 to 340 ps once extracted.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
require_clock_parasitics cts.tcl

# Buffer the enables of the cloned clock gates
# A gate's copies share its enable, and one NAND2x1 then drove 29 gates with
# 1.2 ns of slew, 375 ps short of setup (tree stage of P7).
repair_design_helper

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

# Read the tile's clock insertion delay from its timing views
# The midpoint of its shortest and longest insertion stands for the mean. A
# view written before the tile's tree has none, so TILE_INSERTION_PS can
# stand in for it at SS when the top is tried on such a view.
proc view_insertion {corner} {
    set channel [open $::env(TILE_VIEWS)/cbr_tile_$corner.lib]
    set view [read $channel]
    close $channel
    set insertion {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $view -> value]} {
            error "cts.tcl: no $kind clock insertion delay in the tile's $corner view"
        }
        lappend insertion $value
    }
    return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
}
if {[info exists ::env(TILE_INSERTION_PS)]} {
    set tile_insertion $::env(TILE_INSERTION_PS)
} else {
    set tile_insertion [view_insertion slow]
}

# Size the register branch's levels toward their median arrival
lassign $::register_levels branches gates leaves
size_levels $branches $gates $leaves $::env(TOP_LEAF_TOLERANCE) cts.tcl

set clock_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]

# Report the spread of the gated groups
# Each group is keyed by its clock gate, or for ungated flops by their leaf
# buffer. The branch is judged on the spread between the groups' mean
# arrivals.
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
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DLL* $master]} {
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
set earliest 1e9
set latest 0.0
dict for {name pins} $groups {
    set mean [mean_arrival $pins]
    set earliest [expr {min($earliest, $mean)}]
    set latest [expr {max($latest, $mean)}]
}
puts [format "cts.tcl: %d register groups, means from %.1f to %.1f ps" [dict size $groups] $earliest $latest]

# Balance the branches at the clock center
# A tile flop is clocked at its pin's arrival plus the tile's own insertion
# delay. Buffers go in front of the branch furthest below the latest one, one
# at a time, until each is within half a buffer delay of it. The target stays
# at the latest branch as first measured: chasing the latest instead, as
# each step overshot it, raised every branch by 220 ps in the first top run.
proc branch_arrival {name tile_pins tile_insertion {property arrival_max_rise}} {
    if {$name eq "tiles"} {
        return [expr {[mean_arrival $tile_pins $property] + $tile_insertion}]
    }
    # Count the lockup latches too, since the row band may clock only them
    set flops {}
    foreach pin [flops_below [[ord::get_db_block] findInst [dict get $::branch_cells $name]]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDFH* $master] || [string match DLL* $master]} {
            lappend flops $pin
        }
    }
    if {![llength $flops]} {
        error "cts.tcl: no flop or latch below the $name branch"
    }
    return [mean_arrival $flops $property]
}
set tile_pins {}
foreach iterm $::tile_clock_pins {
    lappend tile_pins [get_pins "[[$iterm getInst] getName]/clk"]
}
set ::branch_cells [dict create tiles [[$::tile_branch getInst] getName]]
foreach band $::band_roots {
    dict set ::branch_cells [lindex $band 0] [[[lindex $band 1] getInst] getName]
}
set center_box [[$block findInst clk_center] getBBox]
set location [list [expr {[$center_box xMin] / double($dbu)}] [expr {[$center_box yMin] / double($dbu) + 1.0}]]
set delay_count 0
set step_delay [dict create]
set target ""
for {set step 0} {$step < 60} {incr step} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {name cell} $::branch_cells {
        dict set arrivals $name [branch_arrival $name $tile_pins $tile_insertion]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    if {[info exists last_branch]} {
        dict set step_delay $last_branch [expr {[dict get $arrivals $last_branch] - $last_arrival}]
    }
    puts "cts.tcl: branch arrivals [dict map {name arrival} $arrivals {format %.1f $arrival}], target [format %.1f $target]"

    # Pick the branch furthest below the target by more than half a step
    set early ""
    set deficit 0.0
    dict for {name arrival} $arrivals {
        set half [expr {([dict exists $step_delay $name] ? [dict get $step_delay $name] : 24.0) / 2.0}]
        if {$target - $arrival > $half && $target - $arrival > $deficit} {
            set early $name
            set deficit [expr {$target - $arrival}]
        }
    }
    if {$early eq ""} {
        break
    }
    set last_branch $early
    set last_arrival [dict get $arrivals $early]

    # Insert a delay buffer ahead of that branch's root
    set root [dict get $::branch_cells $early]
    set load [get_pins "$root/A"]
    set buffer_name clk_${early}_delay_$delay_count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $load] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    set delay_net [sta::sta_to_db_net [get_nets -of_objects $load]]
    $delay_net setSigType CLOCK
    set delay_cell [group_driver $delay_net]
    [[$delay_cell findITerm A] getNet] setSigType CLOCK
    dict set ::branch_cells $early [$delay_cell getName]
    incr delay_count
}
detailed_placement
puts "cts.tcl: $delay_count balancing buffers at the clock center"

# Trim the branches at the clock center
# The insertions above stop within half a buffer step of the first latest
# branch, on buffers that overlap until they are legalized, and each one
# moves the other branches through the center's load. In P11 the loop left
# the tiles at 601.4 ps and the merge at 587.8 ps at SS (the tiles had read
# 573.4 ps two insertions before), and the merge's entry gates, whose
# enables come from the tiles' out_valid through the merge band, read
# -29.0 ps of setup at the ECO's start. After legalizing, each round
# estimates the wires again, and every branch more than TOP_TRIM_TOLERANCE
# ps off its aim swaps one cell of its delay chain for the kit buffer whose
# measured change at the branch root's output comes closest to the miss; a
# miss beyond the slowest swap gets one more delay buffer. The aim is the
# first round's latest branch less its offset, plus the branch's own
# offset (TOP_BRANCH_OFFSETS). Unless given, the tiles are aimed 20 ps
# before the other branches and the merge 4 ps after them: the tiles' flops
# are not among the top's registers that the port budgets count from, and
# P11's sign-off read the distribution's paths into the tiles at +55.8 ps
# of setup and the tiles' paths into the merge at +26.1 ps of hold at FF,
# while the merge's registers sat at the mean of all registers and the
# earliest ingest registers 37 ps before it.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set trim_tolerance [setting TOP_TRIM_TOLERANCE 2.0]
set branch_offsets [setting TOP_BRANCH_OFFSETS {tiles -20 merge 4}]
set trim_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f} {
    foreach vt {SL L R} {
        lappend trim_masters ${size}_ASAP7_75t_$vt
    }
}
# The root of each branch, which the delay chain ends in
set branch_roots [dict create tiles [[$::tile_branch getInst] getName]]
foreach band $::band_roots {
    dict set branch_roots [lindex $band 0] [[[lindex $band 1] getInst] getName]
}
proc delay_chain {first root} {
    set chain {}
    set cell [[ord::get_db_block] findInst $first]
    while {[$cell getName] ne $root} {
        lappend chain [$cell getName]
        set next ""
        foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            error "cts.tcl: the delay chain from $first does not reach $root"
        }
        set cell $next
    }
    return $chain
}
proc root_arrival {root} {
    return [get_property [get_pins $root/Y] arrival_max_rise]
}
# The swaps change the master in the database, which the timer follows.
proc swap_master {cell master} {
    set inst [[ord::get_db_block] findInst $cell]
    $inst swapMaster [[ord::get_db] findMaster $master]
}
set trim_swaps 0
set trim_inserts 0
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {name cell} $::branch_cells {
        dict set arrivals $name [branch_arrival $name $tile_pins $tile_insertion]
    }
    # The aims stay where the first round puts them: chasing the latest
    # branch each round, one swap that overshot its aim by 7 ps raised
    # every other branch after it
    if {$round == 0} {
        set base -1e9
        dict for {name arrival} $arrivals {
            set offset [expr {[dict exists $branch_offsets $name] ? [dict get $branch_offsets $name] : 0.0}]
            set base [expr {max($base, $arrival - $offset)}]
        }
    }
    set misses [dict create]
    dict for {name arrival} $arrivals {
        set offset [expr {[dict exists $branch_offsets $name] ? [dict get $branch_offsets $name] : 0.0}]
        dict set misses $name [expr {$base + $offset - $arrival}]
    }
    puts "cts.tcl: trim round $round, branch arrivals [dict map {name arrival} $arrivals {format %.1f $arrival}],\
        misses [dict map {name miss} $misses {format %.1f $miss}]"
    set moved 0
    dict for {name miss} $misses {
        if {abs($miss) <= $trim_tolerance} {
            continue
        }
        set root [dict get $branch_roots $name]
        set chain [delay_chain [dict get $::branch_cells $name] $root]
        set before [root_arrival $root]
        set best ""
        set best_error [expr {abs($miss)}]
        set best_change 0.0
        set slowest 0.0
        foreach cell $chain {
            set master [get_property [get_cells $cell] ref_name]
            foreach candidate $trim_masters {
                if {$candidate eq $master} {
                    continue
                }
                swap_master $cell $candidate
                set change [expr {[root_arrival $root] - $before}]
                swap_master $cell $master
                set slowest [expr {max($slowest, $change)}]
                if {abs($miss - $change) < $best_error} {
                    set best [list $cell $candidate]
                    set best_error [expr {abs($miss - $change)}]
                    set best_change $change
                }
            }
        }
        if {$miss > $slowest + $trim_tolerance} {
            # Beyond every swap: one more delay buffer ahead of the chain.
            # The resizer refuses to insert while the swaps above have left
            # nets with stale parasitics (EST-0104 in the first trial of
            # this trim), so the wires are estimated again first.
            estimate_parasitics -placement
            set first [dict get $::branch_cells $name]
            set buffer_name clk_${name}_trim_$trim_inserts
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins $first/A]] \
                -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
            set trim_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $first/A]]]
            $trim_net setSigType CLOCK
            set trim_cell [group_driver $trim_net]
            [[$trim_cell findITerm A] getNet] setSigType CLOCK
            dict set ::branch_cells $name [$trim_cell getName]
            incr trim_inserts
            incr moved
            puts [format "cts.tcl: %s %.1f ps early, one more delay buffer %s" $name $miss [$trim_cell getName]]
        } elseif {$best ne ""} {
            lassign $best cell candidate
            swap_master $cell $candidate
            incr trim_swaps
            incr moved
            puts [format "cts.tcl: %s %.1f ps off, %s to %s (%.1f ps at the root)" $name $miss $cell $candidate $best_change]
        }
    }
    detailed_placement
    if {!$moved} {
        break
    }
}
estimate_parasitics -placement
set arrivals [dict create]
dict for {name cell} $::branch_cells {
    dict set arrivals $name [format %.1f [branch_arrival $name $tile_pins $tile_insertion]]
}
puts "cts.tcl: $trim_swaps trim swaps and $trim_inserts more delay buffers, branch arrivals after legalizing $arrivals"

# Report the branches at FF as well
# The early arrival is the fast corner's, and the tile adds its fast view's
# insertion.
estimate_parasitics -placement
set fast_insertion [view_insertion fast]
set fast_arrivals [dict create]
dict for {name cell} $::branch_cells {
    dict set fast_arrivals $name [format %.1f [branch_arrival $name $tile_pins $fast_insertion arrival_min_rise]]
}
puts "cts.tcl: branch arrivals at FF $fast_arrivals"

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

# Stop here when only the tree is judged
if {[info exists ::env(TOP_TREE_ONLY)]} {
    return
}

# Time the ports from the built tree
# The flow has dropped SDC_FILE by this stage, so the path comes in as
# TOP_SDC. The port budgets then count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)
puts "cts.tcl: port budgets from [get_full_name [lindex [at_mean_arrival clk] end]]"

# Report the SRAM input hold at the fast corner ahead of repair
estimate_parasitics -placement
set sram_inputs {}
foreach iterm $::sram_clock_pins {
    foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne "clk"} {
            lappend sram_inputs [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
        }
    }
}
set worst 1e9
set failing 0
foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
        incr failing
    }
}
puts [format "cts.tcl: SRAM inputs before repair: %d timed, %d under hold, worst hold slack %.1f ps" \
    [llength $sram_inputs] $failing $worst]
set cells_before [llength [$block getInsts]]

# Repair setup and hold on the propagated clock
# The RVT delay cells are freed for hold repair here. The 1,536 data inputs
# need about 50 ps at FF against the early arrival their budget counts from,
# and with buffers alone the repair added 12,583 cells (tree stage of P7).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 60
puts "cts.tcl: timing repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
