# cbr_top settings ahead of the clock tree

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM and tile clock pins off the clock net
# The tree builder put the tiles, with their own insertion delay, on one
# macro tree with the clock gates and padded the rest with some hundred delay
# buffers, and it clocked the SRAMs far ahead of their flops. The register
# tree is built alone, and cts.tcl then builds the tiles' tree and hangs the
# SRAMs on the register tree.
set block [ord::get_db_block]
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
