# Spare cells in the routed database: groups of unused gates and flops with tied inputs and open outputs, on a
# grid over the standard-cell rows, for a later change in the metal and via layers alone. Every cell that the
# eco stage placed stays where it is; the spares take free sites near their grid points, and the fill that covered
# those sites goes. The tie nets are the only new nets, but the incremental route also rewires neighbouring nets
# where the tie wires need room: 134 of the design's nets in release 1.3, three clock leaf nets among them.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock.tcl
source $flow_dir/spare_settings.tcl
open_stage 5_1_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/5_1_eco.guide
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
proc dbu {value} {
  global units
  return [expr {round($value * $units)}]
}
proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc is_fill {inst} {
  return [string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]
}

# what the layout holds, by query

# Rows: the core box, and each row's origin, site width, site count and orientation
set rows {}
set core_x0 {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  set count [$row getSiteCount]
  lappend rows [list $x $y [expr {$x + $count * $site_width}] $site_width [$row getOrient]]
  set box [$row getBBox]
  if {$core_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_x0 core_y0 core_x1 core_y1
  } else {
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "spares: [llength $rows] rows, core ([um $core_x0], [um $core_y0]) to ([um $core_x1], [um $core_y1]) um"

# Macros, their boxes, and the registers with their units
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]} {
    lassign [inst_center $inst] x y
    lappend flops [list [lindex [split [$inst getName] .] 0] $x $y]
  }
}
puts "spares: [llength $macros] macros, [llength $flops] registers"

# Register file clock gates and the buffers that feed them: no spare lands near them
set keep_clear {}
dict for {name pins} [macro_clock_gates] {
  set gate [$block findInst $name]
  lappend keep_clear $gate
  set net [[$gate findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend keep_clear [$iterm getInst]
    }
  }
}
puts "spares: [llength $keep_clear] register file clock gates and their feeding buffers kept clear"

# grid points

proc on_macro {x y} {
  global macros spare_macro_keepout
  set keepout [dbu $spare_macro_keepout]
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {$x >= $x0 - $keepout && $x <= $x1 + $keepout && $y >= $y0 - $keepout && $y <= $y1 + $keepout} {
      return 1
    }
  }
  return 0
}

# The pin channel that holds a point: the two macros of one row that face each other across it, or ""
proc channel_of {x y} {
  global macros spare_channel_width
  set left ""
  set right ""
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} continue
    if {$x1 <= $x && ($left eq "" || $x1 > [lindex $left 1])} {
      set left [list $name $x1]
    }
    if {$x0 >= $x && ($right eq "" || $x0 < [lindex $right 1])} {
      set right [list $name $x0]
    }
  }
  if {$left eq "" || $right eq ""} {
    return ""
  }
  if {[lindex $right 1] - [lindex $left 1] >= [dbu $spare_channel_width]} {
    return ""
  }
  return "[lindex $left 0]|[lindex $right 0]"
}

proc in_band {x y} {
  global spare_band
  lassign $spare_band x0 y0 x1 y1
  return [expr {$x >= [dbu $x0] && $x < [dbu $x1] && $y >= [dbu $y0] && $y < [dbu $y1]}]
}

proc grid_points {x0 y0 x1 y1 pitch} {
  set points {}
  set step [dbu $pitch]
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  return $points
}

set candidates {}
foreach point [grid_points $core_x0 $core_y0 $core_x1 $core_y1 $spare_grid] {
  if {![in_band {*}$point]} {
    lappend candidates [concat $point coarse]
  }
}
lassign $spare_band band_x0 band_y0 band_x1 band_y1
foreach point [grid_points [expr {max($core_x0, [dbu $band_x0])}] [expr {max($core_y0, [dbu $band_y0])}] \
    [expr {min($core_x1, [dbu $band_x1])}] [expr {min($core_y1, [dbu $band_y1])}] $spare_band_grid] {
  lappend candidates [concat $point band]
}
# south to north, west to east
set candidates [lsort -integer -index 0 $candidates]
set candidates [lsort -integer -index 1 $candidates]

set points {}
set channels {}
set dropped_macro 0
set dropped_channel 0
foreach candidate $candidates {
  lassign $candidate x y kind
  if {[on_macro $x $y]} {
    incr dropped_macro
    continue
  }
  set channel [channel_of $x $y]
  if {$channel ne ""} {
    if {[dict exists $channels $channel]} {
      incr dropped_channel
      continue
    }
    dict set channels $channel 1
  }
  lappend points [list $x $y $kind $channel]
}
puts "spares: [llength $points] grid points, [llength $candidates] on the grids, $dropped_macro dropped on macros,\
  $dropped_channel dropped as a second point in a pin channel"

# free sites

# Occupied spans of each row, from every placed cell that is not fill, and from the boxes kept clear
set row_index {}
set index 0
foreach row $rows {
  lassign $row x0 y x1
  dict lappend row_index $y $index
  set taken($index) {}
  incr index
}
proc rows_at {y} {
  global row_index
  if {[dict exists $row_index $y]} {
    return [dict get $row_index $y]
  }
  return {}
}
proc take {x0 y0 x1 y1} {
  global rows taken row_height
  for {set y [expr {$y0 - ($y0 % $row_height)}]} {$y < $y1} {incr y $row_height} {
    foreach index [rows_at $y] {
      lassign [lindex $rows $index] row_x0 row_y row_x1
      if {$x1 <= $row_x0 || $x0 >= $row_x1} continue
      lappend taken($index) [list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_fill $inst]} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set clearance [dbu $spare_gate_clearance]
foreach inst $keep_clear {
  set box [$inst getBBox]
  take [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
}
# Free spans of a row, from its taken spans
proc free_spans {index} {
  global rows taken free_cache
  if {[info exists free_cache($index)]} {
    return $free_cache($index)
  }
  lassign [lindex $rows $index] x0 y x1
  set free {}
  set at $x0
  foreach span [lsort -integer -index 0 $taken($index)] {
    lassign $span a b
    if {$a > $at} {
      lappend free [list $at $a]
    }
    set at [expr {max($at, $b)}]
  }
  if {$at < $x1} {
    lappend free [list $at $x1]
  }
  set free_cache($index) $free
  return $free
}

# The free place nearest to a point for a cell of a width, within the largest displacement:
# {row index, x} or ""
proc nearest_site {x y width} {
  global rows row_height spare_max_displacement
  set reach [dbu $spare_max_displacement]
  set best ""
  set best_cost {}
  for {set row_y [expr {$y - $reach - (($y - $reach) % $row_height)}]} {$row_y <= $y + $reach} {incr row_y $row_height} {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach} continue
    foreach index [rows_at $row_y] {
      lassign [lindex $rows $index] row_x0 row_y0 row_x1 site_width
      foreach span [free_spans $index] {
        lassign $span a b
        # the span's sites: from the first whole site at or after a
        set first [expr {$row_x0 + (($a - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$b - $width}]
        if {$last < $first} continue
        set want [expr {$x - $width / 2}]
        set at [expr {min(max($want, $first), $last)}]
        set at [expr {$row_x0 + (($at - $row_x0) / $site_width) * $site_width}]
        if {$at < $first} {
          set at $first
        }
        set cost [expr {abs($at + $width / 2 - $x) + $dy}]
        if {$cost > $reach} continue
        if {$best eq "" || $cost < $best_cost} {
          set best [list $index $at]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# the groups

proc kind_name {master} {
  regexp {^([A-Z0-9]+?)(x[0-9p]+f?|xp[0-9]+)(DC)?_} $master -> kind
  return [string tolower $kind]
}
proc nearest_unit {x y} {
  global flops
  set best ""
  set best_distance {}
  foreach flop $flops {
    lassign $flop unit fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  return $best
}

set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  error "spares: no master $spare_tie"
}
global_route -start_incremental
set spares {}
set tie_nets {}
set gated_groups 0
set group 0
foreach point $points {
  lassign $point x y grid channel
  set mix $spare_mix
  if {$grid eq "band"} {
    set mix [concat $mix $spare_band_extra]
  }
  # The gates are counted over the groups that are placed: a point left out for want of room counts for none.
  set unit [nearest_unit $x $y]
  set gated [expr {$unit in $spare_gated_units}]
  if {$gated && $gated_groups % $spare_gate_every == 0} {
    lappend mix $spare_gate 1
  }
  # the widest cells first, each on the free place nearest to the point
  set cells {}
  foreach {name count} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $master [$master getWidth]]
    }
  }
  lappend cells [list $tie_master [$tie_master getWidth]]
  set cells [lsort -integer -decreasing -index 1 $cells]
  set places {}
  foreach cell $cells {
    lassign $cell master width
    set place [nearest_site $x $y $width]
    if {$place eq ""} {
      break
    }
    lassign $place index at
    lassign [lindex $rows $index] row_x0 row_y
    lappend taken($index) [list $at [expr {$at + $width}]]
    unset -nocomplain free_cache($index)
    lappend places [list $master $index $at]
  }
  if {[llength $places] < [llength $cells]} {
    # too few free sites near this point: the group is left out, and its sites are given back
    foreach place $places {
      lassign $place master index at
      set taken($index) [lrange $taken($index) 0 end-1]
      unset -nocomplain free_cache($index)
    }
    puts "spares: no room for a group at ([um $x], [um $y]), left out"
    continue
  }
  if {$gated} {
    incr gated_groups
  }
  set prefix [format "spare_g%03d" $group]
  set net [odb::dbNet_create $block ${prefix}_lo]
  set counts {}
  foreach place $places {
    lassign $place master index at
    lassign [lindex $rows $index] row_x0 row_y row_x1 site_width orient
    set kind [kind_name [$master getName]]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$master getName] eq $spare_tie} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend spares $inst
  }
  lappend tie_nets $net
  puts "spares: [format %-12s $prefix] ([format %7.2f [um $x]], [format %7.2f [um $y]]) $grid grid,\
    nearest register of $unit, [llength $places] cells[expr {$channel ne {} ? ", pin channel $channel" : ""}]"
  incr group
}
puts "spares: $group groups, [llength $spares] cells"

# fill: the fill under the spares goes, and the gaps left are filled as the eco stage filled them

set removed 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  foreach spare $spares {
    set spare_box [$spare getBBox]
    if {[$spare_box yMin] != [$box yMin]} continue
    if {[$spare_box xMax] <= [$box xMin] || [$spare_box xMin] >= [$box xMax]} continue
    odb::dbInst_destroy $inst
    incr removed
    break
  }
}
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $vt_flavors {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement
puts "spares: $removed fill cells under the spares removed, their gaps filled again"

# The router takes the tie nets, and any neighbouring net that it rips up to make room; nothing here holds the
# other nets, so the clock tables are compared with the release before

global_route -end_incremental -guide_file $build_dir/5_2_spares.guide
set drc $reports/5_2_spares_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $drc]} {
  set stream [open $drc]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "spares: [llength $tie_nets] tie nets routed, $markers markers left"

# protection: no later repair, buffering or sizing may change or remove a spare

foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
save_stage 5_2_spares
