# Routing: global route with repair, then detailed route

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock.tcl
open_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# Global route. The hot spots after placement run east to west under the tile buffer, so the
# horizontal layers above M2 keep most of their capacity.
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $reports/5_route_congestion.rpt
if {[catch {global_route -guide_file $build_dir/5_route.guide -congestion_report_file $congestion} message]} {
  puts "route: global route overflows ($message), see $congestion"
  error "global route overflows"
}
puts "route: global route without overflow"

# Repair on the global routes, hold with scan_en free so that the shift paths stay repaired
estimate_parasitics -global_routing
port_budgets
foreach corner $corners {
  puts "route: $corner before repair setup WNS [worst_slack max $corner] ps, hold WNS [worst_slack min $corner] ps"
}
global_route -start_incremental
repair_design_scan_free -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
each_mode {unset_case_analysis [get_ports scan_en]}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
each_mode {set_case_analysis 0 [get_ports scan_en]}
detailed_placement
global_route -end_incremental -guide_file $build_dir/5_route.guide -congestion_report_file $congestion
estimate_parasitics -global_routing

set timing $reports/5_route_grt_timing.rpt
tee -quiet -file $timing {report_checks -path_delay max -group_path_count 10 -format end}
tee -quiet -append -file $timing {report_checks -path_delay min -group_path_count 10 -format end}
tee -quiet -append -file $timing {report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout}}
set setup_wns {}
foreach corner $corners {
  set setup [worst_slack max $corner]
  lappend setup_wns $setup
  puts "route: $corner after repair setup WNS $setup ps, hold WNS [worst_slack min $corner] ps"
}
if {[tcl::mathfunc::min {*}$setup_wns] < $route_setup_floor} {
  puts "route: setup misses by more than [expr {-$route_setup_floor}] ps on the global routes, see $timing"
  error "setup not met at global route"
}

# Fill before the detailed route, so that the router sees the fill cells. Each threshold flavor
# needs fill of its own.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $vt_flavors {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement

# Detailed route
set drc $reports/5_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc]} {
  set stream [open $drc]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "route: detailed route leaves $violations violations"

# The database is saved ahead of extraction, which drops the router's patches
save_stage 5_route

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
port_budgets
set timing $reports/5_route_timing.rpt
tee -quiet -file $timing {report_checks -path_delay max -group_path_count 10 -format end}
tee -quiet -append -file $timing {report_checks -path_delay min -group_path_count 10 -format end}
tee -quiet -append -file $timing {report_clock_skew -setup -digits 1}
foreach corner $corners {
  puts "route: $corner extracted setup WNS [worst_slack max $corner] ps, hold WNS [worst_slack min $corner] ps"
}

# Limits on extracted wires, with scan_en free as in the repairs
each_mode {unset_case_analysis [get_ports scan_en]}
set limits $reports/5_route_limits.rpt
tee -quiet -file $limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -digits 4}
set stream [open $limits]
set over_limit [regexp -all -line {\(VIOLATED\)$} [read $stream]]
close $stream
puts "route: $over_limit pins over their slew, capacitance or fanout limit on extracted wires, see $limits"
each_mode {set_case_analysis 0 [get_ports scan_en]}
