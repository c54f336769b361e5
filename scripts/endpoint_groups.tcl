# Setup endpoints under a slack, grouped by path kind and by unit, on a stage's database (make endpoint-groups)

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage $::env(GROUPS_STAGE)
set limit [expr {[info exists ::env(GROUPS_SLACK)] ? $::env(GROUPS_SLACK) : 0.0}]
set corner [expr {[info exists ::env(GROUPS_CORNER)] ? $::env(GROUPS_CORNER) : "slow"}]
open_stage $stage
set stage_order {2_floorplan 3_place 4_cts 5_route 5_1_eco 5_2_spares 6_final}
set built [expr {[lsearch $stage_order $stage] >= 2}]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints
if {$built} {
  set_propagated_clock [all_clocks]
}

# Parasitics as the stage last saw them
if {[lsearch $stage_order $stage] >= 3} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set parasitics extracted
} elseif {[file exists $build_dir/$stage.guide]} {
  read_guides $build_dir/$stage.guide
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

proc pin_name {object} {
  get_full_name $object
}

proc is_macro_pin {name} {
  if {[string first / $name] < 0} {
    return 0
  }
  set cell [get_cells -quiet [file dirname $name]]
  if {$cell eq ""} {
    return 0
  }
  string match fakeregfile* [get_property $cell ref_name]
}

# Kinds in the order they are tested: a port at either end first, then a register file at the start, then the
# capturing unit
proc path_kind {start end} {
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return "port paths"
  }
  if {[is_macro_pin $start]} {
    return "register file read"
  }
  if {[is_macro_pin $end]} {
    return "register file write"
  }
  switch -glob -- $end {
    u_trial.* { return "trial quantizer" }
    u_coder.u_quant.* { return "coder quantizer" }
    u_packer.* { return "packer" }
  }
  return "other logic"
}

set kinds [dict create]
set units [dict create]
set worst [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set start [pin_name [get_property $path startpoint]]
  set end [pin_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set kind [path_kind $start $end]
  set unit [lindex [split $end .] 0]
  if {[string first / $end] < 0} {
    set unit port
  }
  dict lappend kinds $kind [list $slack $start $end]
  dict lappend units $unit [list $slack $start $end]
  incr count
}

proc summary {groups title stream} {
  puts $stream [format "%-24s %9s %10s %12s" $title endpoints "WNS (ps)" "TNS (ps)"]
  foreach name [lsort [dict keys $groups]] {
    set paths [lsort -real -index 0 [dict get $groups $name]]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + min(0.0, [lindex $path 0])}]
    }
    puts $stream [format "%-24s %9d %10.1f %12.1f" $name [llength $paths] [lindex $paths 0 0] $total]
  }
}

set stream [open $::env(GROUPS_REPORT) w]
puts $stream "endpoint groups: $stage, $corner corner, $parasitics parasitics, setup slack under $limit ps: $count endpoints"
puts $stream ""
summary $kinds kind $stream
puts $stream ""
summary $units unit $stream
puts $stream ""
foreach name [lsort [dict keys $kinds]] {
  puts $stream "worst of $name"
  foreach path [lrange [lsort -real -index 0 [dict get $kinds $name]] 0 4] {
    lassign $path slack start end
    puts $stream [format "  %8.1f  %s -> %s" $slack $start $end]
  }
}
close $stream
puts "endpoint groups: $count endpoints under $limit ps at $stage, written to $::env(GROUPS_REPORT)"
