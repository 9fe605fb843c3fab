# cbr_top global routing settings

# Route signals to M8 at no capacity
# The global router blocks the highest routing layer over a macro whose
# obstructions reach the layer below it. With M7 as the highest layer, the
# tiles' M6 obstruction closed M7 over every tile except the clock pin's
# window, so the column feeds could not reach the pins (P8). With M8 as the
# highest layer and no capacity on it, M7 stays open over the tiles and no
# signal uses M8. The detailed route stops at M7 again (droute.tcl).
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

# Keep the clock on M5 to M7
set_routing_layers -clock M5-M7

# Release the nets that the ECO's edit kept from the repairs
# flow/top/eco_edit.tcl marks some nets dont_touch for the repairs only and
# lists them in ::eco_dont_touch_nets. The ECO sources this file after the
# repairs and before its incremental global route (the edit also sources it
# once for the settings, before it marks any net), so the marks stay out of
# the routes and the final database. The flow's own global route stage has
# no such list and releases nothing. (Both full ECOs of P10 with the edit
# ended with "design has unrouted nets", the first with the marks in place
# and the second with them released here, so the marks are not its cause;
# the cause was two of the edit's new nets without a global route.)
if {[info exists ::eco_dont_touch_nets]} {
    foreach net $::eco_dont_touch_nets {
        $net setDoNotTouch 0
    }
    puts "groute.tcl: [llength $::eco_dont_touch_nets] nets released from dont_touch after the ECO's repairs"
}

# Take back the hold uncertainty that the ECO's edit set for the repairs at
# the SRAM clock pins and at the clock pins of the registers behind the data
# inputs (flow/top/eco_edit.tcl, parts 4 and 5)
if {[info exists ::eco_sram_clock_pins]} {
    unset_clock_uncertainty -hold $::eco_sram_clock_pins
    puts "groute.tcl: hold uncertainty of [llength $::eco_sram_clock_pins] SRAM clock pins set back to the clock's"
}
if {[info exists ::eco_port_clock_pins]} {
    unset_clock_uncertainty -hold $::eco_port_clock_pins
    puts "groute.tcl: hold uncertainty of [llength $::eco_port_clock_pins] port register clock pins set back to the clock's"
}
