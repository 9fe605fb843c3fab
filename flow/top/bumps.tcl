# cbr_top bump feed points

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
set odb_file $project_dir/build/top/results/asap7/cbr_top/base/2_floorplan.odb
set toml_file $project_dir/signoff/cbr_top.toml
set marker "# Bump feed points"

# Read the grid
puts "Reading $odb_file"
if {![file readable $odb_file]} {
  puts "bumps: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the M9 straps of each rail
proc strap_centers {net_name} {
  set block [ord::get_db_block]
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $centers]} {
    puts "bumps: $net_name has no M9 strap"
    exit 1
  }
  return $centers
}

# Lay out each rail's bumps on a 50 um array
# The VSS array is offset from the VDD array by 25 um in both directions.
# A bump lands on the rail's nearest M9 strap, fed at three points along
# the 16 um pad.
set pitch [expr {50 * $dbu}]
set pad [expr {8 * $dbu}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set lines {}
foreach {net_name offset} {VDD 0 VSS 25} {
  set straps [strap_centers $net_name]
  set low_x [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 0}]]
  set high_x [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 0}]]
  set low_y [expr {[tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 1}]] + $pad}]
  set high_y [expr {[tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 2}]] - $pad}]
  set origin_x [expr {$center_x + $offset * $dbu}]
  set origin_y [expr {$center_y + $offset * $dbu}]
  set first_x [expr {$origin_x - $pitch * floor(($origin_x - $low_x) / double($pitch))}]
  set first_y [expr {$origin_y - $pitch * floor(($origin_y - $low_y) / double($pitch))}]
  set points {}
  for {set x $first_x} {$x <= $high_x} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y <= $high_y} {set y [expr {$y + $pitch}]} {
      set best {}
      foreach strap $straps {
        if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} { set best $strap }
      }
      if {abs([lindex $best 0] - $x) > $pad} {
        puts [format "bumps: no %s strap under the bump at %.1f %.1f" $net_name [expr {$x / $dbu}] [expr {$y / $dbu}]]
        exit 1
      }
      foreach step {-6 0 6} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {[lindex $best 0] / double($dbu)}] \
          [expr {($y + $step * $dbu) / double($dbu)}]]
      }
    }
  }
  puts "bumps: $net_name [expr {[llength $points] / 3}] bumps"
  lappend lines "sources.$net_name = \[" "  [join $points ",\n  "]," "\]"
}

# Replace the section after the marker
set channel [open $toml_file]
set text [read $channel]
close $channel
set start [string first $marker $text]
if {$start < 0} {
  puts "bumps: $toml_file has no line '$marker'"
  exit 1
}
set head [string range $text 0 [expr {$start - 1}]]
set body [list $marker \
  "# Written by flow/top/bumps.tcl from the floorplan database: run make top-bumps after a grid change." \
  {*}$lines]
set channel [open $toml_file w]
puts -nonewline $channel "$head[join $body \n]\n"
close $channel
puts "bumps: wrote $toml_file"
