# cbr_top clock net names

# Give every scripted clock net a name of its own. An earlier clock script
# named each buffer's output net after the buffer, which Verilog readers
# refuse, so the nets take the _net suffix that cts.tcl now gives them. The
# rename changes no wire.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clk_tile_* $name] && ![string match clk_sram_* $name]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getName] eq $name} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "clock_net_names: $renamed nets renamed"
