# Release 1.1 ECO on release 1.0's routed database: STATUS.PIX_LAST_ERROR write-one-to-clear
#
# We copy the fan-in cones of the changed and added registers from the patched synthesis (eco/cones.py), cut at
# registers, macros and ports, so the ring node's shared decode comes in as a second copy beside the old one.
# Every old cell stays where it is. The old gates that fed only the changed registers are removed.

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/clock.tcl
set start_db $::env(FBC_ECO_START)
set start_chains $::env(FBC_ECO_CHAINS)
set cones $::env(FBC_ECO_CONES)
set reports $build_dir/reports
file mkdir $reports
set eco_log [open $reports/eco_changes.txt w]

proc note {text} {
  global eco_log
  puts "eco: $text"
  puts $eco_log $text
  flush $eco_log
}

# Names in the database escape the brackets of bus bits
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Session on the start database
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $start_db
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
source $cones

# Start state
set old_places [dict create]
set old_names [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  dict set old_places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [$master getName]]
}
note "start: [dict size $old_places] cells and macros, fill left out, from $start_db"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner $corners {
  note "before: $corner setup WNS [worst_slack max $corner] ps, hold WNS [worst_slack min $corner] ps"
}

remove_fillers
global_route -start_incremental

# New nets, and the database nets at the cuts
set net_map [dict create]
set touched [dict create]

proc mapped_net {name} {
  global net_map block
  if {![dict exists $net_map $name]} {
    set net [odb::dbNet_create $block [db_name eco_$name]]
    dict set net_map $name $net
  }
  dict get $net_map $name
}

foreach cut $eco_boundary {
  lassign $cut net_name kind driver pin
  switch $kind {
    register - macro {
      set inst [$block findInst [db_name $driver]]
      if {$inst eq "NULL"} {
        error "cut at $driver/$pin: no such instance in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name ${driver}_$pin]]
        [$inst findITerm $pin] connect $net
      }
      dict set net_map $net_name $net
      dict set touched [$net getName] $net
    }
    port {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "cut at port $pin: no such port"
      }
      dict set net_map $net_name [$bterm getNet]
      dict set touched [[$bterm getNet] getName] [$bterm getNet]
    }
    added {
      # wired to the new register below
    }
    default {
      error "unknown cut kind $kind"
    }
  }
}

# Cone cells
set added_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [db_name eco_$name]]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [mapped_net $net_name]
  }
  lappend added_cells $inst
}

# Changed registers take their new data input; the old net loses that load
set dead_nets {}
foreach register $eco_changed {
  lassign $register name master_name pins
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the start database"
  }
  set d [$inst findITerm D]
  set old_net [$d getNet]
  $d disconnect
  $d connect [mapped_net [dict get $pins D]]
  lappend dead_nets [$old_net getName]
  note "changed register $name: D from [$old_net getName] to eco_[dict get $pins D]"
}

# Added registers, as scan flops
set added_registers {}
foreach register $eco_added {
  lassign $register name master_name pins
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "added register $name ($master_name) has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
  [$inst findITerm D] connect [mapped_net [dict get $pins D]]
  if {[dict exists $pins QN]} {
    [$inst findITerm QN] connect [mapped_net [dict get $pins QN]]
  } else {
    error "added register $name drives no QN"
  }
  dict set added_clock $name [dict get $pins CLK]
  lappend added_registers $inst
}

# Cuts at added registers
foreach cut $eco_boundary {
  lassign $cut net_name kind driver pin
  if {$kind eq "added"} {
    set inst [$block findInst [db_name $driver]]
    if {[[$inst findITerm $pin] getNet] ne [mapped_net $net_name]} {
      error "added register $driver does not drive $net_name on $pin"
    }
  }
}

# Dead gates: the old cone gates that now drive nothing
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $dead_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [is_flop $master] || [string match ICG* [$master getName]]} continue
  set alive 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set alive 1
    }
  }
  if {$alive} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend inputs $input
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  if {[$net getITerms] eq "" && [$net getBTerms] eq ""} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    dict set touched [$input getName] $input
    lappend queue [$input getName]
  }
}
foreach item $removed {
  note "removed dead gate [lindex $item 0] ([lindex $item 1])"
}
note "[llength $removed] dead gates removed"

# First places: each new cell at the mean of the placed cells that it connects to, a few rounds
proc pin_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[$neighbour getPlacementStatus] eq "NONE" || [$neighbour getPlacementStatus] eq "UNPLACED"} continue
      lappend points [inst_center $neighbour]
    }
  }
  return $points
}

set new_cells [concat $added_cells $added_registers]
set core_box [$block getCoreArea]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set points [pin_neighbours $inst]
    if {$points eq ""} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {max([$core_box xMin], min([$core_box xMax] - 1000, $x / [llength $points]))}]
    set y [expr {max([$core_box yMin], min([$core_box yMax] - 1000, $y / [llength $points]))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    error "no first place for [$inst getName]"
  }
}

# Legal places with every old cell locked
proc place_new_cells {} {
  global block old_places
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $old_places [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}
place_new_cells

# Clock: each added register on the nearest leaf buffer of its own clock's tree
proc chain_file_flops {path} {
  set chains [dict create]
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
      set current $chain
      dict set chains $chain clock $clock
      dict set chains $chain flops {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict with chains $current {lappend flops $name}
    }
  }
  close $stream
  return $chains
}
set chains [chain_file_flops $start_chains]

set leaf_buffers [dict create]
dict for {chain entry} $chains {
  set clock [dict get $entry clock]
  foreach name [dict get $entry flops] {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaf_buffers $clock [$iterm getInst] 1
      }
    }
  }
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set span [distance $inst $candidate]
    if {$best eq "" || $span < $best_span} {
      set best $candidate
      set best_span $span
    }
  }
  return $best
}

foreach inst $added_registers {
  set clock [dict get $added_clock [string map {\\ ""} [$inst getName]]]
  if {$clock ni {core_clk ring_clk}} {
    error "added register [$inst getName] on $clock, not on a clock port"
  }
  set buffer [nearest $inst [dict keys [dict get $leaf_buffers $clock]]]
  set net [[$buffer findITerm Y] getNet]
  [$inst findITerm CLK] connect $net
  dict set touched [$net getName] $net
  note "clock: [$inst getName] on [$net getName] from [$buffer getName]"
}

# Scan: each added register goes into the nearest chain of its own clock, just ahead of its nearest flop there,
# so that it is never a chain's last flop
set chain_of [dict create]
dict for {chain entry} $chains {
  foreach name [dict get $entry flops] {
    dict set chain_of $name $chain
  }
}
foreach inst $added_registers {
  set clock [dict get $added_clock [string map {\\ ""} [$inst getName]]]
  set candidates {}
  dict for {chain entry} $chains {
    if {[dict get $entry clock] ne $clock} continue
    foreach name [dict get $entry flops] {
      lappend candidates [$block findInst $name]
    }
  }
  set next [nearest $inst $candidates]
  set chain [dict get $chain_of [$next getName]]
  set next_si [$next findITerm SI]
  set previous [$next_si getNet]
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  dict set touched [$previous getName] $previous
  dict set touched [[[$next findITerm SE] getNet] getName] [[$next findITerm SE] getNet]
  set flops [dict get $chains $chain flops]
  set index [lsearch -exact $flops [$next getName]]
  dict set chains $chain flops [linsert $flops $index [$inst getName]]
  dict set chain_of [$inst getName] $chain
  note "scan: [$inst getName] into chain $chain ahead of [$next getName]"
}

set stream [open $build_dir/scan_chains.txt w]
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  set clock [dict get $entry clock]
  puts $stream "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length [llength $flops]"
  foreach name $flops {
    puts $stream "  $name"
  }
}
close $stream

# Every net of a new cell is touched
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
global_connect

# Route the touched nets
proc route_touched {touched round} {
  global block reports
  set names [lsort [dict keys $touched]]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  note "route round $round: $count touched nets ripped up and routed again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  set drc $reports/eco_drc_$round.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $drc]} {
    set stream [open $drc]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  note "route round $round: detailed route leaves $violations violations"
  return $violations
}

set violations [route_touched $touched 1]

# Timing on extracted wires, with scan_en free for the limits as in the release's routing
proc eco_timing {label} {
  global corners platform_dir reports
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set figures {}
  foreach corner $corners {
    set setup [worst_slack max $corner]
    set hold [worst_slack min $corner]
    lappend figures $setup $hold
    note "$label: $corner setup WNS $setup ps, hold WNS $hold ps"
  }
  unset_case_analysis [get_ports scan_en]
  set limits $reports/eco_limits_$label.rpt
  tee -quiet -file $limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -digits 4}
  set_case_analysis 0 [get_ports scan_en]
  set stream [open $limits]
  set over [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  note "$label: $over pins over their slew, capacitance or fanout limit"
  lappend figures $over
  return $figures
}

set figures [eco_timing routed]

# New paths at both corners, scan_en free so that the chain links are timed too
set ::eco_pins {}
foreach inst $added_registers {
  foreach pin {D SI QN} {
    lappend ::eco_pins [get_pins [$inst getName]/$pin]
  }
}
unset_case_analysis [get_ports scan_en]
set paths $reports/eco_new_paths.rpt
tee -quiet -file $paths [list report_checks -path_delay max -through $::eco_pins -group_path_count 20 -format end]
tee -quiet -append -file $paths [list report_checks -path_delay min -through $::eco_pins -group_path_count 20 -format end]
set_case_analysis 0 [get_ports scan_en]

# Repair on the touched nets at both corners. The old cells and nets are held, so that only new cells and
# buffers on new nets can change; the release's hold margin applies.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $old_places [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before_repair [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_places $name] || [lsearch -exact $new_cells $inst] >= 0} continue
  lappend repair_cells $inst
}
note "repair: [llength $repair_cells] buffers and gates added"
if {[llength $repair_cells] > 0} {
  place_new_cells
  foreach inst $repair_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set violations [route_touched $touched 2]
  set figures [eco_timing repaired]
}

# Fill of the release, plain filler only next to routed wires
set fill_masters {}
foreach cell [lsearch -all -inline $fill_cells FILLER*] {
  foreach vt $vt_flavors {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement

# Old cells: none may move, change its master or orientation
set moved 0
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_places $name]} continue
  incr kept
  lassign [dict get $old_places $name] x y orient master
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    note "moved: $name from $x $y $orient to $now_x $now_y [$inst getOrient]"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr changed
    note "resized: $name from $master to [[$inst getMaster] getName]"
  }
}
set added_total [expr {[llength $new_cells] + [llength $repair_cells]}]
note "cells: [llength $eco_cells] cone cells, [llength $added_registers] registers and [llength $repair_cells] repair cells added ($added_total), [llength $removed] removed, $changed resized, $moved moved, $kept kept"
note "nets: [dict size $touched] touched nets routed again"

set stream [open $build_dir/eco_added_cells.txt w]
foreach inst [concat $new_cells $repair_cells] {
  puts $stream [$inst getName]
}
close $stream

# Final database, netlist and constraints, as the release's final stage writes them
write_sdc -no_timestamp $build_dir/6_final.sdc
save_stage 6_final
set physical [list $tap_master]
foreach cell $fill_cells {
  foreach vt $vt_flavors {
    lappend physical [regsub {_L$} $cell _$vt]
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
close $eco_log

if {$violations > 0 || $moved > 0 || $changed > 0} {
  error "ECO left $violations route violations, $moved moved and $changed resized old cells"
}
foreach {setup hold} [lrange $figures 0 3] {
  if {$setup < 0 || $hold < 0} {
    error "ECO misses timing: setup $setup ps, hold $hold ps"
  }
}
if {[lindex $figures 4] > 0} {
  error "ECO leaves [lindex $figures 4] pins over their limits"
}
