# Placement: a first spread, scan chains by location, then timing-driven placement and repair

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
open_stage 2_floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# First spread, to order the chains
global_placement -density $place_density
stitch_scan_chains $build_dir/scan_chains.txt core_clk ring_clk $scan_core_chains $scan_band_rows

# Timing-driven placement from the first spread
global_placement -timing_driven -skip_initial_place -density $place_density
buffer_ports
estimate_parasitics -placement

# Slew and load limits
repair_design_scan_free
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# Reports at the slow corner, then congestion from a global route
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
set timing $reports/3_place_timing.rpt
tee -quiet -file $timing report_wns
tee -quiet -append -file $timing report_tns
tee -quiet -append -file $timing {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -quiet -append -file $timing {report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout}}
tee -file $reports/3_place_area.rpt report_design_area
global_route -allow_congestion -guide_file $build_dir/3_place.guide -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
set timing $reports/3_place_timing_grt.rpt
tee -quiet -file $timing report_wns
tee -quiet -append -file $timing report_tns
tee -quiet -append -file $timing {report_checks -path_delay max -corner slow -group_path_count 10 -format end}

save_stage 3_place
