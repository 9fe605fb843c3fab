# Tile ECO edit: a buffer of its own for a clock sink far from its leaf
#
# A leaf buffer can drive one of its sinks over a long wire: in run T12
# u_outbuf/out_valid, the output port's register beside the south edge,
# hangs 62.9 um from the BUFx12 that clocks the other control registers,
# and its clock pin reaches 74.1 ps of slew at TT against sign-off's 60.
# Each clock sink farther than ECO_CLOCK_REACH um (Manhattan) from its
# leaf buffer gets a copy of that buffer beside it, fed from the leaf
# buffer's input net, so the sink keeps its number of clock levels and the
# long wire moves ahead of a buffer. Sourced by eco.tcl after the base
# figures; it sets ::eco_edits to the number of buffers added.

set reach [expr {[env_var_exists_and_non_empty ECO_CLOCK_REACH] ? $::env(ECO_CLOCK_REACH) : 50}]
set db [ord::get_db]
set ::eco_edits 0
set moves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    if {![[$leaf getMaster] isCore] || [[$leaf getMaster] isSequential] || [[$leaf getMaster] getName] ni $::env(CTS_BUF_LIST)} {
        continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$iterm eq $driver || ![[$sink getMaster] isSequential]} {
            continue
        }
        lassign [$sink getLocation] x y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > $reach} {
            lappend moves [list $leaf $iterm $distance]
        }
    }
}
foreach move $moves {
    lassign $move leaf iterm distance
    set sink [$iterm getInst]
    set parent [[$leaf findITerm A] getNet]
    set name "clkbuf_far_$::eco_edits"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [$sink getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::eco_edits
    puts [format "eco_clock.tcl: %s/%s was %.1f um from %s, now on %s (%s) fed from %s" \
              [$sink getName] [[$iterm getMTerm] getName] $distance [$leaf getName] $name \
              [[$leaf getMaster] getName] [$parent getName]]
}
puts "eco_clock.tcl: $::eco_edits buffers added for clock sinks beyond $reach um"
