# cbr_tile timing repair after the clock tree

# Time the ports from the built tree
# The flow has dropped SDC_FILE by this stage, so the path comes in as
# TILE_SDC. The port budgets then count from a register at the mean clock
# arrival, which keeps the insertion delay out of input hold.
set ::clock_tree_built 1
source $::env(TILE_SDC)
puts "cts.tcl: port budgets from [get_full_name [lindex [at_mean_arrival clk] end]]"

# Give far clock sinks a leaf of their own
# The tree builder left the south output flop u_outbuf/out_valid on a leaf
# of north flops, 62 um from the leaf buffer, and the wire alone gave its
# clock pin 74.1 ps of slew at TT against 60 (T12). A copy of the leaf
# buffer beside such a sink, fed from the same net as the leaf, keeps its
# depth in the tree.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 50]
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far_sinks [list $iterm [$driver getInst] $x $y]
        }
    }
}
set index 0
foreach far $far_sinks {
    lassign $far iterm leaf x y
    set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_far_$index"]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block "[$leaf getName]_far_${index}_net"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    set master [$leaf getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts "cts.tcl: [[$iterm getInst] getName] moved from [$leaf getName] to a leaf of its own"
    incr index
}
detailed_placement

# Repair setup and hold on the propagated clock
estimate_parasitics -placement
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
