# cbr_top floorplan check

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
set default_odb $project_dir/build/top/results/asap7/cbr_top/base/3_place.odb
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : $default_odb}]
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the database
puts "Reading $odb_file"
if {![file readable $odb_file]} {
  report 0 "database $odb_file exists"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline
set ratio [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($ratio - 2.0) < 0.01}] \
  [format "die %.2f x %.2f um, width over height %.3f (2.0)" [microns [$die dx]] [microns [$die dy]] $ratio]

# Collect the macros
set tiles [dict create]
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cbr_tile {
      regexp {^u_tile_([0-9]+)$} [$inst getName] -> index
      dict set tiles $index $inst
    }
    fakeram7_64x256 { lappend srams $inst }
  }
}
report [expr {[dict size $tiles] == 16}] "16 tiles u_tile_0 to u_tile_15 (found [dict size $tiles])"
report [expr {[llength $srams] == 12}] "12 SRAMs (found [llength $srams])"
if {[dict size $tiles] != 16 || [llength $srams] != 12} finish

# Check the tile array
# Column i holds tile 2i above tile 2i+1, columns run left to right, and
# every channel between tiles is at most 10 um wide.
set orientations_ok 1
set placed_ok 1
foreach inst [concat [dict values $tiles] $srams] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set placed_ok 0 }
}
dict for {index inst} $tiles {
  if {[$inst getOrient] ne "R0"} { set orientations_ok 0 }
}
report $placed_ok "every macro is placed and fixed"
report $orientations_ok "every tile is R0"
set widest_row 0.0
set widest_column 0.0
set order_ok 1
for {set column 0} {$column < 8} {incr column} {
  set north [[dict get $tiles [expr {2 * $column}]] getBBox]
  set south [[dict get $tiles [expr {2 * $column + 1}]] getBBox]
  if {[$north xMin] != [$south xMin] || [$north yMin] <= [$south yMax]} { set order_ok 0 }
  set widest_row [expr {max($widest_row, [microns [expr {[$north yMin] - [$south yMax]}]])}]
  if {$column > 0} {
    set left [[dict get $tiles [expr {2 * $column - 2}]] getBBox]
    set gap [microns [expr {[$north xMin] - [$left xMax]}]]
    if {$gap < 0} { set order_ok 0 }
    set widest_column [expr {max($widest_column, $gap)}]
  }
}
report $order_ok "tiles 2i above 2i+1 in column i, columns in order"
report [expr {$widest_row <= 10.0}] [format "channel between tile rows %.2f um (at most 10)" $widest_row]
report [expr {$widest_column <= 10.0}] [format "widest channel between tile columns %.2f um (at most 10)" $widest_column]

# Check the SRAM band
# Lanes 0 to 3 (low) sit over columns 0 to 3, lanes 4 to 7 (high) over
# columns 4 to 7. Bank 0 is mirrored and bank 1 unrotated, so their pin edges
# face each other across a channel of at least 15 um.
set array_top [[[dict get $tiles 0] getBBox] yMax]
set low_span [list [[[dict get $tiles 0] getBBox] xMin] [[[dict get $tiles 6] getBBox] xMax]]
set high_span [list [[[dict get $tiles 8] getBBox] xMin] [[[dict get $tiles 14] getBBox] xMax]]
set band_ok 1
set sram_orient_ok 1
set pairs [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] < $array_top} { set band_ok 0 }
  if {![regexp {(color|history|ids).*(bank[01]).*(low|high)} [$inst getName] -> stream bank half]} {
    set band_ok 0
    continue
  }
  lassign [expr {$half eq "low" ? $low_span : $high_span}] span_left span_right
  if {[$box xMin] < $span_left || [$box xMax] > $span_right} { set band_ok 0 }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY} || ($bank eq "bank0") != ($orient eq "MY")} { set sram_orient_ok 0 }
  dict set pairs $stream,$half $bank $box
}
report $band_ok "SRAMs above the tile array, each lane half over its four columns"
report $sram_orient_ok "SRAMs R0 or MY only, bank 0 mirrored"
set narrowest 1e9
dict for {pair banks} $pairs {
  if {[dict size $banks] != 2} { set narrowest -1; continue }
  set channel [microns [expr {[[dict get $banks bank1] xMin] - [[dict get $banks bank0] xMax]}]]
  set narrowest [expr {min($narrowest, $channel)}]
}
report [expr {$narrowest >= 15.0}] [format "narrowest SRAM pin channel %.2f um (at least 15)" $narrowest]

# Check the clock trunk keep-out
set trunk_left [[[dict get $tiles 6] getBBox] xMax]
set trunk_right [[[dict get $tiles 8] getBBox] xMin]
set kept_out 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $trunk_left && [$box xMax] >= $trunk_right && [$box yMin] <= [[[dict get $tiles 7] getBBox] yMin]} {
    set kept_out 1
  }
}
report $kept_out "placement blockage over the middle channel"

# Check pin sides and layers
set north_ports {s_col_* s_his_* s_ids_* clk rst_n scan_en scan_in*}
set south_ports {m_out_* scan_out*}
set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend unplaced $name
    continue
  }
  set box [$bterm getBBox]
  set side other
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  set expected none
  foreach pattern $north_ports { if {[string match $pattern $name]} { set expected north } }
  foreach pattern $south_ports { if {[string match $pattern $name]} { set expected south } }
  if {$side ne $expected} { lappend wrong_side $name }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] ni {M5 M7}} { lappend wrong_layer $name }
    }
  }
}
report [expr {![llength $unplaced]}] "every port placed [lrange $unplaced 0 4]"
report [expr {![llength $wrong_side]}] "stream inputs, clock, reset and scan in on the north edge, results and scan out on the south edge [lrange $wrong_side 0 4]"
report [expr {![llength $wrong_layer]}] "every pin on M5 or M7 [lrange [lsort -unique $wrong_layer] 0 4]"
set clock_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]
set offset [microns [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2)}]]
report [expr {$offset <= 10.0}] [format "clk %.2f um from the north edge's center (at most 10)" $offset]

# Check the routing layers
# The top routes signals on M1 to M7 and keeps M8 and M9 for the supply.
set config [open $flow_dir/config.mk]
set settings [read $config]
close $config
report [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $settings] "MAX_ROUTING_LAYER is M7 in the flow settings"
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] }
      }
    }
  }
  report [expr {"M8" in $layers && "M9" in $layers && "M7" in $layers}] "$net_name has straps on M7, M8 and M9"
}

# Check utilization
# Every instance counts at its full outline, tiles and SRAMs included, as
# the floorplan's utilization setting counts it.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
report [regexp -line {^export DIE_AREA\s*=\s*0 0 730.378 365.189\s*$} $settings] "the outline is fixed at 730.378 x 365.189 um in the flow settings"
report [expr {$utilization >= 51.0 && $utilization <= 55.0}] \
  [format "utilization %.1f%% of a %.0f um2 core (51 to 55)" $utilization $core_area]

# Check the flops
# Every flop is a scan flop once the floorplan stage has swapped them.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { lappend plain [$inst getName] }
}
report [expr {![llength $plain]}] "every top-level flop is a scan flop ([llength $plain] plain flops)"

finish
