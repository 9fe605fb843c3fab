# cbr_top clock structure ahead of the tree builder

source $::env(TOP_FLOW_DIR)/clock_procs.tcl

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM and tile clock pins off the clock net
# The tree builder put the tiles, with their own insertion delay, on one
# macro tree with the clock gates, and it clocked the SRAMs far ahead of
# their flops. The register branch is built alone, the tiles get a branch of
# their own below, and cts.tcl hangs the SRAMs on the register branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 {
            lappend ::sram_clock_pins [$inst findITerm clk]
        }
        cbr_tile {
            lappend ::tile_clock_pins [$inst findITerm clk]
        }
    }
}
foreach iterm [concat $::sram_clock_pins $::tile_clock_pins] {
    $iterm disconnect
}
puts "pre_cts.tcl: [llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins taken off the tree"

# Find the clock center
# It lies where the middle column channel crosses the row channel.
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
    lappend columns [list [lindex $pair 0 0] $north $south]
    set channel_y [expr {$channel_y + ([[[$north getInst] getBBox] yMin] + [[[$south getInst] getBBox] yMax]) / 16}]
}
set west [[[lindex $columns 3 1] getInst] getBBox]
set east [[[lindex $columns 4 1] getInst] getBBox]
set center_x [expr {([$west xMax] + [$east xMin]) / 2}]
set center_y $channel_y

# Build the tiles' branch
# An H-tree along the row channel on M6 reaches the eight column centers.
# Each column buffer drives the two tiles' center pins over equal vertical
# M7 feeds, so both rows of a column see the same wire.
set level {}
set index 0
foreach column $columns {
    lassign $column x north south
    lappend level [list $x [clock_buffer clk_tile_column_$index BUFx16f_ASAP7_75t_L $x $channel_y \
        [list $north $south]]]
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
set ::tile_branch [lindex $level 0 1]
set tile_branch $::tile_branch

# Build the register branch
# Every flop and latch on the clock net gets the same stages below a band
# tap: its clock gate, or a buffer standing in for one, at the centroid of
# its leaves, and leaf buffers of at most TOP_LEAF_FLOPS flops within
# TOP_LEAF_SPAN_UM of each other.
set register_sinks {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend register_sinks $iterm
    }
}
set levels [build_gate_levels $register_sinks clk_register_ $::env(TOP_LEAF_FLOPS) $::env(TOP_LEAF_SPAN_UM)]
puts "pre_cts.tcl: $::clock_gate_clones clock gate copies placed among their flops"

# Sort the gates into bands
# The bands are the merge below the tiles, the row channel between them, the
# distribution above them in two halves, and the SRAMs with the ingest row at
# the north.
set south_row [[[lindex $columns 0 2] getInst] getBBox]
set north_row [[[lindex $columns 0 1] getInst] getBBox]
set sram_bottom [$block getDieArea]
set sram_bottom [$sram_bottom yMax]
foreach iterm $::sram_clock_pins {
    set sram_bottom [expr {min($sram_bottom, [[[$iterm getInst] getBBox] yMin])}]
}
# The distribution region is split at its middle into two bands: as one
# band, its taps reached gates up to 100 um above and below them, and its
# flops' clocks spread from 463 to 662 ps at SS (tree stage of P7).
set distribution_middle [expr {([$north_row yMax] + $sram_bottom) / 2}]
set bands [list \
    [list merge -1 [$south_row yMin]] \
    [list row [$south_row yMin] [$north_row yMax]] \
    [list distribution [$north_row yMax] $distribution_middle] \
    [list upper $distribution_middle $sram_bottom] \
    [list north $sram_bottom 1e12]]
set band_sinks [dict create]
foreach iterm [dict get $levels gate_inputs] {
    lassign [iterm_center $iterm] x y
    foreach band $bands {
        lassign $band name low high
        if {$y >= $low && $y < $high} {
            dict lappend band_sinks $name $iterm
            break
        }
    }
}

# Build an H-tree along each band and a spine to it from the clock center
# Each band's taps split the core's width into 2^TOP_BAND_LEVELS equal
# slices, and every tap drives the gates of its slice, so every path from
# the band root to a tap has the same wire.
set core [$block getCoreArea]
set ::band_roots {}
proc band_node {name x y half_width depth sinks} {
    if {$depth == 0} {
        set tap [clock_buffer $name BUFx12_ASAP7_75t_L $x $y $sinks]
        lappend ::band_taps [$tap getInst]
        return $tap
    }
    set quarter [expr {$half_width / 2}]
    set children {}
    foreach side {0 1} {
        set child_x [expr {$side ? $x + $quarter : $x - $quarter}]
        set child_sinks {}
        foreach iterm $sinks {
            lassign [iterm_center $iterm] sink_x sink_y
            if {($sink_x >= $x) == $side} {
                lappend child_sinks $iterm
            }
        }
        if {[llength $child_sinks]} {
            lappend children [band_node ${name}_$side $child_x $y $quarter [expr {$depth - 1}] $child_sinks]
        }
    }
    return [tree_level $name $x $y $children]
}
set ::band_taps {}
foreach band $bands {
    set name [lindex $band 0]
    if {![dict exists $band_sinks $name]} {
        continue
    }
    set sinks [dict get $band_sinks $name]
    set sum_y 0
    foreach iterm $sinks {
        incr sum_y [lindex [iterm_center $iterm] 1]
    }
    set band_y [expr {$sum_y / [llength $sinks]}]
    set half_width [expr {([$core xMax] - [$core xMin]) / 2}]
    set top [band_node clk_band_$name $center_x $band_y $half_width $::env(TOP_BAND_LEVELS) $sinks]
    set spine $top
    set steps [expr {int(abs($band_y - $center_y) / $::repeat_distance)}]
    for {set step $steps} {$step >= 1} {incr step -1} {
        set spine [clock_buffer clk_band_${name}_spine_$step BUFx16f_ASAP7_75t_L $center_x \
            [expr {$center_y + $step * ($band_y - $center_y) / ($steps + 1)}] [list $spine]]
    }
    lappend ::band_roots [list $name $spine]
    puts [format "pre_cts.tcl: band %s at y %.1f um, %d gates and stand-ins, %d spine repeaters" \
        $name [expr {$band_y / double($dbu)}] [llength $sinks] $steps]
}
set ::register_levels [list $::band_taps [dict get $levels gates] [dict get $levels leaves]]

# Build the trunk from the port down the middle channel to the clock center
set center_loads [list $tile_branch]
foreach band $::band_roots {
    lappend center_loads [lindex $band 1]
}
set center [clock_buffer clk_center BUFx16f_ASAP7_75t_L $center_x $center_y $center_loads]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {[$port_box yMin] - 3 * $dbu}]
set trunk $center
set steps [expr {int(($port_y - $center_y) / $::repeat_distance)}]
for {set step $steps} {$step >= 1} {incr step -1} {
    set trunk [clock_buffer clk_trunk_$step BUFx16f_ASAP7_75t_L $center_x \
        [expr {$center_y + $step * ($port_y - $center_y) / ($steps + 1)}] [list $trunk]]
}
set root [clock_buffer clk_root BUFx16f_ASAP7_75t_L $center_x $port_y [list $trunk]]
$root connect $clock_net

# Route the trunk with double spacing
# The wires keep the default width: a wire twice the minimum width breaks
# the kit's M4.W.3 and M5.W.3 rules (a width may not be an even multiple of
# the minimum), which sign-off's deck found at the clock center in run P9.
# The port net keeps the default rule: its pin is one M7 track wide, and a
# double-width wire landing on it broke the rectangles-only rule (run P9).
set trunk_nets [list clk_root_net clk_center_net]
for {set step 1} {$step <= $steps} {incr step} {
    lappend trunk_nets clk_trunk_${step}_net
}
create_ndr -name clock_trunk -spacing *2
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts [format "pre_cts.tcl: clock center at %.1f, %.1f um, %d trunk repeaters, %d H-tree levels to the tiles, %d register sinks" \
    [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] $steps $depth [llength $register_sinks]]


# Leave the tree builder nothing to build
# The port net drives only the root buffer, which the builder skips.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -clk_nets [$clock_net getName]]
