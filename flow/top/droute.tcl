# cbr_top detailed routing settings

# Stop signals at M7, which leaves M8 and M9 to the supply
set_routing_layers -signal M2-M7

# Route the clock port net with the default rule
# The pin is one M7 track wide, and a wire of the trunk's double width
# landing on it leaves a notched shape that breaks the rectangles-only rule
# (6 Rect Only markers on clk at the port in run P9). pre_cts.tcl no longer
# assigns the rule to this net; a database built before that still carries
# it, so the rule is taken off here and any wire of the net is removed, which
# the ECO's detailed route then draws again.
set port_net [[ord::get_db_block] findNet clk]
if {$port_net ne "NULL" && [$port_net getNonDefaultRule] ne "NULL"} {
    $port_net setNonDefaultRule NULL
    if {[$port_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$port_net getWire]
    }
    puts "droute.tcl: non-default rule and wires taken off the clock port net"
}
