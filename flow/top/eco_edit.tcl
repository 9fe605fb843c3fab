# Top ECO edit: split the capture-gate enables, delay the clocks of the
# merge's far head and entry gates, and keep the repairs off the logic from
# rst_n and the stream handshake trunks
#
# Sourced by eco.tcl after the base figures and before the repairs; it sets
# ::eco_edits to the number of cells added.
#
# 1. Capture-gate enables. Each stream's ingest clocks its 16 words through
#    16 gates whose enable is s_*_tvalid & s_tready. In run P10 the eight
#    far gates of the ID stream hang on one BUFx12f over 90 um of wire
#    (19.8 fF), which reach the ICGx5 enables at 100 ps of slew; the gate's
#    setup at SS grows from about 40 ps at 30 ps of slew to 57 ps at 100 ps,
#    and sign-off read -6.1 ps there. Every buffer that drives more than
#    ECO_ENABLE_FANOUT of these enables gets a copy fed from its own input
#    net; the enables sorted along x are cut in two halves, the far half
#    moves to the copy, and the copy sits beside the buffer, so that the
#    buffer's input net keeps its length. (With the copy at the far half's
#    centroid, P10's fourth full ECO put 185 um of wire from a BUFx16f at
#    x 490 um to the copy at 674 um on the input net, 75.6 ps of wire delay
#    and 228 ps of slew at the copy, and setup at the far gates fell from
#    -6.1 to -19.9 ps at sign-off. The repairs did not see it: the input
#    net kept the base's extracted parasitics, which hold no wire to the
#    copy's pin, and the copy's new net has none.)
#
# 2. Port-closing logic. ports_open, the AND of rst_n with the reset
#    pipeline, closes the stream ports from the first low sample of rst_n;
#    it crosses the die from the reset port at the north edge to
#    u_merge/m_out_tvalid at the south. In P11 the ECO's slew repair (30%
#    under the limit) put one BUFx6f 43 um from the BUFx16f that drove the
#    last 204 um of that net into the AOI21 ahead of the register (290 ps of
#    slew there, under the 320 ps limit), which left 161 um behind it:
#    -3.9 ps of setup at SS on the base, -67.2 ps at sign-off. P12's edit
#    put two BUFx12f repeaters on that wire instead, and the path went from
#    +20.3 ps on the base to -12.7 ps after the ECO (41 to 44 ps a segment
#    once routed, against 67.7 ps of wire and 31.3 ps of AOI21 on the base's
#    one wire). So the nets of the logic from rst_n to the registers that
#    it feeds are kept from the repairs, as the trunks below are: the slew
#    repair and the hold repair leave them as the base routed them.
#
# 3. Handshake trunks. In the first full ECO of P10 the hold repair put a
#    BUFx2 (38 ps at SS) on the buffered trunk of m_out_tready ahead of its
#    fan-out to 132 merge registers, whose setup then read -34.3 ps. The
#    repair weighs setup on estimated wires for the nets it touches. The
#    nets from each s_*_tvalid port through its buffers and inverters are
#    marked dont_touch, so hold buffers go on the branches of single
#    endpoints, whose own setup the repair checks. m_out_tready's trunk is
#    no longer kept (section 3 below says why), and its far heads get later
#    clocks instead (section 2).

set fanout_limit [expr {[env_var_exists_and_non_empty ECO_ENABLE_FANOUT] ? $::env(ECO_ENABLE_FANOUT) : 4}]
set ::eco_edits 0
set enable_copies 0
# Nets marked dont_touch here; flow/top/groute.tcl releases them after the
# repairs.
set ::eco_dont_touch_nets {}
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centroid {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Put count BUFx4 ahead of a cell's clock pin, beside the cell
proc delay_gate_clock {gate count prefix} {
    global block microns
    set clock_iterm [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    set chain_nets {}
    for {set index 0} {$index < $count} {incr index} {
        set feed [$clock_iterm getNet]
        set delay_name ${prefix}_$index
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $delay_name]
        set delay_net [odb::dbNet_create $block ${delay_name}_net]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delay_net
        $clock_iterm disconnect
        $clock_iterm connect $delay_net
        $delay setLocation [expr {$gate_x - round(2.0 * $microns)}] $gate_y
        $delay setPlacementStatus PLACED
        lappend chain_nets $delay_net
        incr ::eco_edits
    }
    # Marked once the chain is whole, since no pin joins a dont_touch net
    foreach delay_net $chain_nets {
        $delay_net setDoNotTouch 1
        lappend ::eco_dont_touch_nets $delay_net
    }
}

# 1. Split the enables
# The split runs in an incremental global route of its own, so that the
# router holds routes for the new nets and the new pins before the repairs.
# Without it, run P10's second and third full ECOs ended with "design has
# unrouted nets": a session on the base with this edit and the ECO's later
# incremental route left two of the five new nets (enable_split_1_net and
# enable_split_3_net) without a global route, and the detailed router draws
# no net that has none. The level's global route settings are applied
# first; nothing is marked dont_touch yet, so the hook releases nothing.
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental
# Database names keep the escapes of their brackets.
set drivers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_ingest_[a-z]+/words\\?\[[0-9]+\\?\]\.u_capture_gate/u_icg$} [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm ENA]
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "eco_edit.tcl: [$inst getName]/ENA has no driving cell"
    }
    dict lappend drivers [[$driver getInst] getName] $iterm
}
dict for {name enables} $drivers {
    set buffer [$block findInst $name]
    set master [$buffer getMaster]
    if {[llength $enables] <= $fanout_limit} {
        continue
    }
    if {![string match BUF* [$master getName]]} {
        puts "eco_edit.tcl: $name ([$master getName]) drives [llength $enables] enables and is no buffer, left as it is"
        continue
    }
    set input [[$buffer findITerm A] getNet]
    set buffer_iterm [$buffer findITerm Y]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $enables]
    set half [expr {[llength $sorted] / 2}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # The half farther from the buffer moves
    lassign [centroid $low] low_x low_y
    lassign [centroid $high] high_x high_y
    if {abs($high_x - $buffer_x) >= abs($low_x - $buffer_x)} {
        set far $high
        lassign [list $high_x $high_y] far_x far_y
    } else {
        set far $low
        lassign [list $low_x $low_y] far_x far_y
    }
    set copy_name "enable_split_$::eco_edits"
    set copy [odb::dbInst_create $block $master $copy_name]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation $buffer_x $buffer_y
    $copy setPlacementStatus PLACED
    # The repairs leave all three nets alone: the split sizes them itself,
    # and the first launch of this edit, before the split had a global route
    # of its own, stopped on signal 11 in repair_design's buffering
    # (getPinGridPositions) on the new net.
    foreach touched [list $copy_net $input [$buffer_iterm getNet]] {
        $touched setDoNotTouch 1
        lappend ::eco_dont_touch_nets $touched
    }
    incr ::eco_edits
    incr enable_copies
    puts [format "eco_edit.tcl: %s (%s) drove %d enables; %d of them, centroid (%.1f, %.1f) um, now on %s beside it, fed from %s" \
              $name [$master getName] [llength $enables] [llength $far] \
              [expr {$far_x / $microns}] [expr {$far_y / $microns}] $copy_name [$input getName]]
}

# 2. Head clock delays
# m_out_tready selects the hold mux of the 480 head bits, whose 16 words lie
# along the south edge over about 640 um with the port in the middle, and
# the east half of the merge band clocks its head gates about 30 ps before
# the west half. On P15's base the east words read -4.4 to -59.4 ps of
# setup from m_out_tready at SS (words[15] at x 681 um, its gate clocked at
# 461.8 ps against 504.9 ps for the latest gate), and the trunk, which part
# 3 kept from the repairs until then, could not be mended by the ECO. Each
# word's head gate whose heads read less than ECO_HEAD_SETUP_GOAL ps (15
# unless given) gets a chain of BUFx4 ahead of its clock pin, one for every
# ECO_HEAD_DELAY_STEP ps (25, a BUFx4's delay at SS on a short net) of the
# shortfall, as far as its clock arrival stays within ECO_HEAD_CLOCK_SPAN
# ps (20) after the latest head gate's. The span keeps the heads, which
# also launch m_out_tdata, near the other registers on port paths, which
# sign-off holds within 5% of the period of the mean. Paths that the heads
# launch and capture alike (the hold loop) do not move; the paths from the
# body and the incoming words gain the same setup and lose it in hold,
# which the hold repair below restores. A session on P15's base, with the
# new nets unextracted, read the worst head setup at SS move from -59.4 to
# +7.6 ps and the worst head hold at FF from +29.6 to -1.3 ps with 20
# buffers and no span (run P15, before this edit).
set head_goal [expr {[env_var_exists_and_non_empty ECO_HEAD_SETUP_GOAL] ? $::env(ECO_HEAD_SETUP_GOAL) : 15.0}]
set head_step [expr {[env_var_exists_and_non_empty ECO_HEAD_DELAY_STEP] ? $::env(ECO_HEAD_DELAY_STEP) : 25.0}]
set head_span [expr {[env_var_exists_and_non_empty ECO_HEAD_CLOCK_SPAN] ? $::env(ECO_HEAD_CLOCK_SPAN) : 20.0}]
set head_pins [dict create]
set head_gates [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[regexp {^u_merge/words\[([0-9]+)\]\.head\[} $name -> word]} {
        dict lappend head_pins $word [get_pins -of_objects $cell -filter "name == D"]
    } elseif {[regexp {^u_merge/words\[([0-9]+)\]\.u_head_gate/u_icg$} $name -> word]} {
        dict set head_gates $word [get_pins -of_objects $cell -filter "name == CLK"]
    }
}
if {[dict size $head_gates] != 16 || [dict size $head_pins] != 16} {
    error "eco_edit.tcl: [dict size $head_gates] head gates and [dict size $head_pins] words of heads found, 16 expected"
}
set latest -1e9
dict for {word pin} $head_gates {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set head_buffers 0
foreach word [lsort -integer [dict keys $head_gates]] {
    set pin [dict get $head_gates $word]
    set arrival [get_property $pin arrival_max_rise]
    set path [lindex [find_timing_paths -to [dict get $head_pins $word] -path_delay max -scenes $setup_corner] 0]
    set slack [get_property $path slack]
    set need [expr {$head_goal - $slack}]
    set room [expr {$latest + $head_span - $arrival}]
    set count [expr {min(int(ceil($need / $head_step)), int(floor(($room + $head_step / 3.0) / $head_step)))}]
    if {$count <= 0} {
        continue
    }
    set gate [$block findInst "u_merge/words\\\[$word\\\].u_head_gate/u_icg"]
    if {$gate eq "NULL"} {
        error "eco_edit.tcl: no database instance for the head gate of word $word"
    }
    delay_gate_clock $gate $count head_clock_delay_$word
    incr head_buffers $count
    puts [format "eco_edit.tcl: words\[%d\] heads at %.1f ps of setup, gate clock at %.1f ps (latest %.1f): %d delay buffers" \
              $word $slack $arrival $latest $count]
}
puts "eco_edit.tcl: $head_buffers head clock delay buffers"

# 2b. Entry clock delays
# beat, the OR of the valid flags of tiles 0 and 1 at the west end of the
# merge band, enables the body entry gates of all 16 words. The ECO's full
# detailed route lays these cross-die paths out again and they come out 40
# to 45 ps slower: P15's words[15].entries[2] went from -17.6 ps on the base
# to -58.0 ps, and P16's words[15].entries[1] from at least +15 ps to
# -29.7 ps, with 23 of P16's 24 misses after its ECO on entry gates of words
# 10 to 15. Each entry gate whose enable reads less than
# ECO_ENTRY_SETUP_GOAL ps (60 unless given) on the base gets the same chain
# of BUFx4 ahead of its clock pin, one for every ECO_HEAD_DELAY_STEP ps of
# the shortfall, as far as the paths that its flops launch (into the heads)
# keep ECO_HEAD_SETUP_GOAL. Their capture of the incoming word loses the same
# time in hold, which the hold repair below restores.
set entry_goal [expr {[env_var_exists_and_non_empty ECO_ENTRY_SETUP_GOAL] ? $::env(ECO_ENTRY_SETUP_GOAL) : 60.0}]
set entry_gate_cells [dict create]
set entry_clock_pins [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {![regexp {^u_merge/words\[([0-9]+)\]\.entries\[([0-9]+)\]\.(.*)$} $name -> word entry rest]} {
        continue
    }
    if {$rest eq "u_entry_gate/u_icg"} {
        dict set entry_gate_cells "$word $entry" $cell
    } elseif {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
        dict lappend entry_clock_pins "$word $entry" [get_pins -of_objects $cell -filter "name == CLK"]
    }
}
if {[dict size $entry_gate_cells] != 80 || [dict size $entry_clock_pins] != 80} {
    error "eco_edit.tcl: [dict size $entry_gate_cells] entry gates and [dict size $entry_clock_pins] entries of flops found, 80 expected"
}
set entry_buffers 0
foreach key [lsort -dictionary [dict keys $entry_gate_cells]] {
    lassign $key word entry
    set cell [dict get $entry_gate_cells $key]
    set enable [get_pins -of_objects $cell -filter "name == ENA"]
    set path [lindex [find_timing_paths -to $enable -path_delay max -scenes $setup_corner] 0]
    if {$path eq ""} {
        error "eco_edit.tcl: no setup path into [get_full_name $cell]/ENA"
    }
    set slack [get_property $path slack]
    set need [expr {$entry_goal - $slack}]
    if {$need <= 0} {
        continue
    }

    # Leave the goal on the paths from the entry's flops
    set clock_pins [dict get $entry_clock_pins $key]
    set launched [lindex [find_timing_paths -from $clock_pins -path_delay max -scenes $setup_corner] 0]
    set room [expr {$launched eq "" ? 1e9 : [get_property $launched slack] - $head_goal}]
    set count [expr {min(int(ceil($need / $head_step)), int(floor($room / $head_step)))}]
    if {$count <= 0} {
        puts [format "eco_edit.tcl: words\[%s\].entries\[%s\] enable at %.1f ps of setup, no room (%.1f ps) on its flops' paths" \
                  $word $entry $slack $room]
        continue
    }
    set gate [$block findInst "u_merge/words\\\[$word\\\].entries\\\[$entry\\\].u_entry_gate/u_icg"]
    if {$gate eq "NULL"} {
        error "eco_edit.tcl: no database instance for [get_full_name $cell]"
    }
    delay_gate_clock $gate $count entry_clock_delay_${word}_$entry
    incr entry_buffers $count
    puts [format "eco_edit.tcl: words\[%s\].entries\[%s\] enable at %.1f ps of setup, %.1f ps of room: %d delay buffers" \
              $word $entry $slack $room $count]
}
puts "eco_edit.tcl: $entry_buffers entry clock delay buffers"

# 2c. Register clock delays
# The merge band's ungated registers clock ahead of the rest: on P16 after
# its tree, u_merge/m_out_tvalid and the FIFO pointers at 754 to 760 ps and
# the reset copies in the south at 750 ps, against 812 ps for
# u_reset/rst_n_port and 785 ps for the merge's gated flops (placement
# estimates at SS). Paths into them from the north (rst_n into
# m_out_tvalid, u_reset/rst_n_port into regions[28].u_copy, -49.7 ps on
# P15 after its ECO) lose that time. Each register that still reads less
# than ECO_HEAD_SETUP_GOAL ps at its D pin gets the same chain ahead of its
# clock pin, one BUFx4 for every ECO_HEAD_DELAY_STEP ps of the shortfall,
# as far as the paths that it launches keep the goal and its clock stays
# within ECO_HEAD_CLOCK_SPAN ps after the mean of the top's registers,
# which sign-off's port window counts from.
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
if {[llength $register_arrivals] == 0} {
    error "eco_edit.tcl: no register clock pins found"
}
set register_sum 0.0
foreach arrival $register_arrivals {
    set register_sum [expr {$register_sum + $arrival}]
}
set register_mean [expr {$register_sum / [llength $register_arrivals]}]
set register_buffers 0
set register_delayed 0
set short_registers [dict create]
foreach path [find_timing_paths -path_delay max -scenes $setup_corner -slack_max $head_goal \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[catch {get_cells -of_objects $endpoint} cell] || [llength $cell] != 1} {
        continue
    }
    if {[get_property $endpoint name] ne "D" || ![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
        continue
    }
    dict set short_registers [get_full_name $cell] [list $cell [get_property $path slack]]
}
dict for {name entry} $short_registers {
    lassign $entry cell slack
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set arrival [get_property $clock_pin arrival_max_rise]
    set need [expr {$head_goal - $slack}]
    set launched [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes $setup_corner] 0]
    set room [expr {$launched eq "" ? 1e9 : [get_property $launched slack] - $head_goal}]
    set span [expr {$register_mean + $head_span - $arrival}]
    set count [expr {min(int(ceil($need / $head_step)), int(floor($room / $head_step)),
                         int(floor(($span + $head_step / 3.0) / $head_step)))}]
    if {$count <= 0} {
        puts [format "eco_edit.tcl: %s at %.1f ps of setup, clock at %.1f ps (mean %.1f), %.1f ps of room: left as it is" \
                  $name $slack $arrival $register_mean $room]
        continue
    }
    set register [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$register eq "NULL"} {
        error "eco_edit.tcl: no database instance for $name"
    }
    delay_gate_clock $register $count register_clock_delay_$register_delayed
    incr register_delayed
    incr register_buffers $count
    puts [format "eco_edit.tcl: %s at %.1f ps of setup, clock at %.1f ps (mean %.1f), %.1f ps of room: %d delay buffers" \
              $name $slack $arrival $register_mean $room $count]
}
puts "eco_edit.tcl: $register_buffers register clock delay buffers on $register_delayed registers"

log_cmd global_route -end_incremental

# 3. Keep the repairs off the stream handshake trunks and the logic from
# rst_n: from each s_*_tvalid port through buffers and inverters, from rst_n
# through every cell up to the registers. A net whose loads are all
# registers, latches or clock gates stays free, so that the hold repair can
# buffer it: P15's first ECO stopped in the hold repair on ODB-0372 (a load
# of a dont_touch net) with rst_n into u_reset/rst_n_port at -19.6 ps of
# hold at FF. m_out_tready is no longer kept: its trunk was the setup miss
# of P15's base, which the repairs could not reach while it was kept, and
# the same ECO's hold repair stopped on a load of that trunk.
set protected 0
foreach port {s_col_tvalid s_his_tvalid s_ids_tvalid rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco_edit.tcl: no port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[$net isDoNotTouch]} {
            continue
        }
        set combinational 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set cell [$master getName]
            if {[$master getType] ne "CORE" || [regexp {^(SDFH|DFF|DLL|ICG)} $cell]} {
                continue
            }
            incr combinational
            if {$port ne "rst_n" && ![regexp {^(BUF|INV|HB)} $cell]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$combinational == 0 && [llength [$net getBTerms]] == 0} {
            continue
        }
        $net setDoNotTouch 1
        lappend ::eco_dont_touch_nets $net
        incr protected
    }
}
puts "eco_edit.tcl: $enable_copies enable drivers copied, $protected handshake trunk and reset logic nets kept from the repairs"

# 4. Hold margin at the SRAM data inputs
# In the first full ECO of P10, SRAM data inputs (wd_in) repaired to 10 ps
# on estimated wires read down to -10.5 ps at FF after the detailed route,
# while the rest of the block kept its margin but for 5 endpoints. Repairing
# every endpoint to 25 ps added about 6,000 hold buffers. Instead, the SRAM
# clock pins get the SDC's hold uncertainty plus ECO_SRAM_HOLD_EXTRA ps
# (10 unless given) for the repairs, which raises the hold requirement of
# the paths that the SRAMs capture and of no other path; a session on P10's
# base read the worst SRAM hold slack at FF move from -10.1 to -25.1 ps with
# 15 ps, the SRAM setup unchanged, and back after the uncertainty was
# unset. flow/top/groute.tcl unsets it after the repairs, so the written
# constraints do not carry it. In the fourth full ECO (12 ps everywhere,
# 27 ps at the SRAMs) sign-off read one SRAM input at -1.8 ps and four other
# endpoints down to -7.8 ps at FF (a lockup latch and distribution scan
# inputs); the fifth repairs every endpoint to 20 ps and the SRAMs to 30.
set sram_hold_extra [expr {[env_var_exists_and_non_empty ECO_SRAM_HOLD_EXTRA] ? $::env(ECO_SRAM_HOLD_EXTRA) : 10}]
set sdc_channel [open $::env(SDC_FILE)]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} $sdc_text -> sdc_hold_uncertainty]} {
    error "eco_edit.tcl: no hold uncertainty in $::env(SDC_FILE)"
}
set ::eco_sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] \
                               -filter "name == clk"]
if {[llength $::eco_sram_clock_pins] != 12} {
    error "eco_edit.tcl: [llength $::eco_sram_clock_pins] SRAM clock pins found, 12 expected"
}
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $sram_hold_extra}] $::eco_sram_clock_pins
puts "eco_edit.tcl: hold uncertainty at the 12 SRAM clock pins [expr {$sdc_hold_uncertainty + $sram_hold_extra}] ps\
    for the repairs (the SDC's $sdc_hold_uncertainty plus $sram_hold_extra)"

# 5. Hold margin at the port inputs
# The SDC's port budgets count from the register whose clock lies nearest
# the mean arrival (at_mean_arrival). With both corners loaded, the flow's
# SDC names the register nearest the mean over both corners, while sign-off
# loads one corner a run and names the register nearest that corner's mean.
# On P16 after its Vt stage the flow's register (a distribution ID word)
# clocked 7.7 ps after the mean at FF, so an input launched 7.7 ps later in
# the flow than in sign-off, which read hold from scan_in[7] 7.3 ps below
# the flow (-1.2 ps against +6.1 ps). The clock pins of the registers that
# the data inputs reach get the SDC's hold uncertainty plus the largest lag
# of the flow's reference register behind the mean at any corner, for the
# repairs only; flow/top/groute.tcl unsets
# it again. scan_en, rst_n, m_out_tready and the s_*_tvalid inputs are left
# out: they reach tens of thousands of scan enables, the reset logic, the
# merge's head bits and the capture gates, whose hold the lag would raise
# for every path into those registers, and sign-off read them with margin.
# The session's constraints are the base's written SDC, which names the
# reference register that the flow chose.
source /opt/signoff/sdc.tcl
set loaded_sdc [file join $::env(RESULTS_DIR) .. $base_variant 6_final.sdc]
set sdc_channel [open $loaded_sdc]
set loaded_sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $loaded_sdc_text -> reference_name]} {
    error "eco_edit.tcl: no -reference_pin in $loaded_sdc"
}
set reference_pin [get_pins $reference_name]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set reference_times [::clock_arrival::at_vertex [lindex [$reference_pin vertices] 0] rise 1]
if {![dict size $clock_means] || ![dict exists $reference_times clk]} {
    error "eco_edit.tcl: no propagated clock arrival at $reference_name"
}
set port_lag 0.0
dict for {corner mean} $clock_means {
    set lag [expr {[sta::time_sta_ui [dict get $reference_times clk $corner]] - [sta::time_sta_ui $mean]}]
    puts [format "eco_edit.tcl: reference %s %.1f ps after the mean at %s" $reference_name $lag $corner]
    set port_lag [expr {max($port_lag, $lag)}]
}
set port_hold_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {scan_en rst_n m_out_tready} || [string match s_*_tvalid $name]} continue
    lappend port_hold_inputs $port
}
set port_hold_cells {}
foreach path [find_timing_paths -from $port_hold_inputs -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
        dict set port_hold_cells [get_full_name $cell] $cell
    }
}
set ::eco_port_clock_pins [get_pins -quiet -of_objects [dict values $port_hold_cells] -filter "name == CLK"]
if {![llength $::eco_port_clock_pins]} {
    error "eco_edit.tcl: the data inputs reach no register clock pin"
}
if {$port_lag > 0} {
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $port_lag}] $::eco_port_clock_pins
}
puts [format "eco_edit.tcl: hold uncertainty at %d register clock pins behind %d data inputs %.1f ps\
    for the repairs (the SDC's %s plus the reference's lag of %.1f ps)" [llength $::eco_port_clock_pins] \
          [llength $port_hold_inputs] [expr {$sdc_hold_uncertainty + $port_lag}] $sdc_hold_uncertainty $port_lag]
