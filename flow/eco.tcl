# Repair on the routed database: hold cells at the endpoints that extraction shows under the margin, then
# the nets at each marker that the detailed route left, and every net with a wire near it, are ripped up
# and routed again, for a few rounds at most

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

# Hold on extracted wires. The global-route estimate left some scan shift paths (QN to the next flop's SI)
# within a few ps at FF, and a chip's flat timing reads hold inside a block some ps worse than the block
# alone, so those endpoints get buffers here. Only new cells move, and only the nets on their pins are routed
# again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
port_budgets

# SLVT share
# A grade whose repairs left SLVT over its share turns SLVT logic back to LVT, the widest setup slack first, while
# the slack stays over the floor. The twins share footprint and pins, so no wire moves. A cell whose own slack
# falls under the floor after its round goes back to SLVT.
proc output_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [get_pins [$iterm getName]] slack_max]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

proc slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  list $slvt $cells
}

if {$slvt_target > 0} {
  set db [ord::get_db]
  set start_wns [worst_slack max slow]
  puts "eco: slow setup WNS before the SLVT turns $start_wns ps"
  set swapped [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    lassign [slvt_count] slvt cells
    set excess [expr {$slvt - int(floor($slvt_target / 100.0 * $cells))}]
    if {$excess <= 0} break
    set ranked {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_SL $name] || [regexp {^(ICG|FILLER|DECAP|TAPCELL)} $name]} continue
      set twin [$db findMaster [regsub {_SL$} $name _L]]
      set output [[lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }] 0] getNet]
      if {$twin eq "NULL" || $output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
      set slack [output_slack $inst]
      if {$slack ne "" && $slack > $slvt_floor} {
        lappend ranked [list $slack $inst $twin $name]
      }
    }
    set batch [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($excess + $excess / 4, 3000) - 1}]]
    if {$batch eq ""} break
    foreach entry $batch {
      [lindex $entry 1] swapMaster [lindex $entry 2]
    }
    set restored 0
    foreach entry $batch {
      lassign $entry slack inst twin name
      if {[output_slack $inst] < $slvt_floor} {
        $inst swapMaster [$db findMaster $name]
        incr restored
      } else {
        dict set swapped [$inst getName] $name
      }
    }
    puts "eco: SLVT round $round turns [expr {[llength $batch] - $restored}] cells LVT, [llength $batch] tried"
  }

  # An LVT cell loads its driver a little differently, which can slow a path that only passes its driver. Every
  # turned cell on or beside a path now under the slack before the turns, or under the floor, goes back.
  set limit [expr {min($start_wns, $slvt_floor)}]
  for {set round 1} {$round <= 4} {incr round} {
    set back {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $limit] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
          set name [get_full_name [get_cells -of_objects $load]]
          if {[dict exists $swapped $name]} {
            lappend back $name
          }
        }
      }
    }
    set back [lsort -unique $back]
    if {$back eq ""} break
    foreach name $back {
      [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
      dict unset swapped $name
    }
    puts "eco: SLVT $round [llength $back] cells back on paths under $limit ps, slow setup WNS [worst_slack max slow] ps"
  }
  lassign [slvt_count] slvt cells
  puts [format "eco: SLVT %d of %d cells, %.2f%%, slow setup WNS %s ps" $slvt $cells [expr {100.0 * $slvt / $cells}] \
    [worst_slack max slow]]
}

each_mode {unset_case_analysis [get_ports scan_en]}
foreach corner $corners {
  puts "eco: $corner extracted hold WNS [worst_slack min $corner] ps, setup WNS [worst_slack max $corner] ps"
}
proc hold_endpoints {margin} {
  set pins {}
  each_mode {
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $pins]
}

# One hold cell (about 12 ps at FF) before each endpoint under the margin, in rounds. The resizer's own hold
# repair is not used here: on this database it found 18 endpoints under 8 ps and inserted 1,665 buffers.
set drc $reports/5_route_drc.rpt
set endpoints [hold_endpoints $eco_hold_margin]
puts "eco: [llength $endpoints] endpoints under $eco_hold_margin ps of hold"
if {$endpoints ne "" || $eco_setup_repair} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Setup on extracted wires. A grade that still misses by a few ps resizes the cells of its failing paths here;
  # each resized cell is legalized with the hold cells, and the other cells stay.
  if {$eco_setup_repair} {
    each_mode {set_case_analysis 0 [get_ports scan_en]}
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    each_mode {unset_case_analysis [get_ports scan_en]}
    set resized 0
    foreach inst $locked {
      if {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr resized
      }
    }
    puts "eco: setup repair resizes $resized cells, slow setup WNS [worst_slack max slow] ps"
    set endpoints [hold_endpoints $eco_hold_margin]
    puts "eco: [llength $endpoints] endpoints under $eco_hold_margin ps of hold after it"
  }

  for {set round 1} {$round <= $eco_hold_rounds && $endpoints ne ""} {incr round} {
    foreach pin $endpoints {
      insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] -buffer_name hold -net_name hold
    }
    puts "eco: hold round $round buffers [llength $endpoints] endpoints"
    set endpoints [hold_endpoints $eco_hold_margin]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets on the pins of new or resized cells lose their wires
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -guide_file $build_dir/5_1_eco.guide
  puts "eco: hold repair added or resized [llength $changed] cells, [llength $nets] nets routed again"

  # The same fill as before the route, so that the router sees it
  set fill_masters {}
  foreach cell $fill_cells {
    foreach vt $vt_flavors {
      lappend fill_masters [regsub {_L$} $cell _$vt]
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement
  set drc $reports/5_1_eco_hold_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  puts "eco: hold repair route leaves [count_markers $drc] markers"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  foreach corner $corners {
    puts "eco: $corner after hold repair hold WNS [worst_slack min $corner] ps, setup WNS [worst_slack max $corner] ps"
  }
}
each_mode {set_case_analysis 0 [get_ports scan_en]}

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
