# Placement: a first spread, scan chains by location, then timing-driven placement and repair

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock.tcl
open_stage 2_floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Register file clock gates beside their macros' pin edges, at the middle of the pins they drive, held there
# through global placement and then legalized. A gate's output wire then stays a few microns long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($macro_halo + $macro_gate_gap) * $dbu)}]
set macro_gates [macro_clock_gates]
dict for {name pins} $macro_gates {
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $halo}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    lappend xs $x
    lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set inst [$block findInst $name]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "place: [dict size $macro_gates] register file clock gates put beside their macros' pins"

# First spread, to order the chains
global_placement -density $place_density
stitch_scan_chains $build_dir/scan_chains.txt core_clk ring_clk $scan_core_chains $scan_band_rows

# Timing-driven placement from the first spread
global_placement -timing_driven -skip_initial_place -density $place_density
foreach name [dict keys $macro_gates] {
  [$block findInst $name] setPlacementStatus PLACED
}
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
