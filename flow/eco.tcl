# Route repair on the routed database: the nets at each marker that the detailed route left, and
# every net with a wire near it, are ripped up and routed again, for a few rounds at most

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock.tcl
open_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/5_route.guide
set reports $build_dir/reports
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Markers as {nets box}. Clock and supply nets are left as they are: the clock nets carry their
# non-default rules, and a marker on them alone is not repaired here.
proc read_markers {path} {
  global block units
  set markers {}
  if {![file exists $path]} {
    return $markers
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
      lappend nets $net
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
    lappend markers [list $nets $box]
  }
  return $markers
}

proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# Signal nets whose wire comes within the reach of a box
proc nets_near {boxes reach} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set extent [$wire getBBox]
    if {$extent eq "NULL"} continue
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$extent xMax] < $x0 - $reach || [$extent xMin] > $x1 + $reach} continue
      if {[$extent yMax] < $y0 - $reach || [$extent yMin] > $y1 + $reach} continue
      lappend found $net
      break
    }
  }
  return $found
}

set drc $reports/5_route_drc.rpt
set reach [expr {round($eco_reach * $units)}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set nets {}
  set boxes {}
  foreach marker [read_markers $drc] {
    lassign $marker marker_nets box
    if {$marker_nets eq ""} continue
    lappend nets {*}$marker_nets
    lappend boxes $box
  }
  if {$boxes eq ""} break
  set nets [lsort -unique [concat $nets [nets_near $boxes $reach]]]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round rips up [llength $nets] nets at [llength $boxes] markers"
  set drc $reports/5_1_eco_drc_$round.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  puts "eco: round $round leaves [count_markers $drc] markers"
}
if {[file exists $drc]} {
  file copy -force $drc $reports/5_1_eco_drc.rpt
} else {
  file delete $reports/5_1_eco_drc.rpt
}
puts "eco: [count_markers $drc] markers left, see $reports/5_1_eco_drc.rpt"

# The database is saved ahead of extraction, which drops the router's patches
save_stage 5_1_eco
