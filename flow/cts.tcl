# Clock tree: trunk to a central tap, register trees, macro clock pins, repair at both corners

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock.tcl
open_stage 3_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# Macro clock pins off core_clk
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_names {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off core_clk"
if {[llength $macro_clock_pins] != 68} {
  error "expected the rclk and wclk pins of 34 macros, found [llength $macro_clock_pins]"
}

# Tap at the centroid of the core_clk registers, gated ones included
set sum_x 0.0
set sum_y 0.0
set count 0
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [inst_center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set tap_x [expr {$sum_x / $count / $dbu}]
set tap_y [expr {$sum_y / $count / $dbu}]

# Trunk of placed buffers from the clock pin to the tap, on M6 and M7 at double width and spacing
lassign [bterm_center [$block findBTerm core_clk]] pin_x pin_y
set pin_x [expr {double($pin_x) / $dbu}]
set pin_y [expr {double($pin_y) / $dbu}]
set trunk_length [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
set trunk_segments [expr {max(1, int(ceil($trunk_length / $clock_trunk_step)))}]
set trunk_buffers {}
set net [get_nets core_clk]
for {set stage 0} {$stage <= $trunk_segments} {incr stage} {
  set share [expr {double($stage) / $trunk_segments}]
  set x [expr {$pin_x + $share * ($tap_x - $pin_x)}]
  set y [expr {$pin_y + $share * ($tap_y - $pin_y)}]
  set buffer [object_name [insert_buffer -buffer_cell $clock_trunk_buffer -net $net -location [list $x $y] \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]]
  lappend trunk_buffers $buffer
  set net [[[$block findInst $buffer] findITerm Y] getNet]
  set net [get_nets [$net getName]]
}

# Each buffer keeps the loads on the net it was put on, so the nets are read back from the buffers
set trunk_nets [lmap buffer $trunk_buffers {[[[$block findInst $buffer] findITerm A] getNet] getName}]
set trunk_outputs [lmap buffer $trunk_buffers {[[[$block findInst $buffer] findITerm Y] getNet] getName}]
set tap_net [lindex $trunk_outputs end]
lappend trunk_nets {*}[lrange $trunk_outputs 0 end-1]
# The net at the clock pin stays on default rules. It only drops from the pin to the first buffer in the
# row above, where the router would write the wide rule as taper.
set pin_net [[[$block findBTerm core_clk] getNet] getName]
set trunk_nets [lsearch -all -inline -not -exact [lsort -unique $trunk_nets] $pin_net]
detailed_placement
foreach buffer $trunk_buffers {
  [$block findInst $buffer] setPlacementStatus FIRM
}
set ndr_layers [string map {- :} $clock_trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
hold_net_layers $clock_trunk_layers $trunk_nets
puts [format "cts: trunk of %d buffers over %.1f um to the tap at (%.1f, %.1f), tap net %s" \
  [llength $trunk_buffers] $trunk_length $tap_x $tap_y $tap_net]

# Register trees from the tap, behind the clock gates and on ring_clk
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
# The gated trees and ring_clk first. The tap's tree is built after them, so that it sees the latency behind
# each clock gate and feeds the gates early enough.
clock_tree_synthesis -clk_nets [concat $gated_nets ring_clk] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones -no_tree_balance
clock_tree_synthesis -clk_nets $tap_net \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones -no_tree_balance
estimate_parasitics -placement

# Macro clock pins on a tree of their own from the tap, delayed so that they see the clock about the lead
# ahead of the flops that launch into them. A feed from the register tree's leaves or branches loads those
# nets with long wires to the macro edges and upsets the flops behind them.
set macro_launch {}
set aims {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {get_full_name $pin}]
  set data_inputs [lsearch -all -inline -not -regexp $inputs {/(rclk|wclk)$}]
  set launch_pins {}
  foreach pin [get_fanin -to [get_pins $data_inputs] -startpoints_only] {
    set pin [get_full_name $pin]
    if {[string match */CLK $pin]} {
      lappend launch_pins $pin
    }
  }
  dict set macro_launch $name $launch_pins
  set launch [lmap pin $launch_pins {clock_arrival $pin}]
  lappend aims [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $macro_clock_lead}]
}
set aim [expr {[tcl::mathop::+ {*}$aims] / [llength $aims]}]

set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
foreach iterm $macro_clock_pins {
  $iterm connect $macro_net
}
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_root]
[$macro_root findITerm A] connect [$block findNet $tap_net]
[$macro_root findITerm Y] connect $macro_net
place_inst -name macro_clock_root -location [list $tap_x $tap_y]
clock_tree_synthesis -clk_nets macro_clock \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones -no_tree_balance
estimate_parasitics -placement

proc macro_mean_arrival {pins} {
  set arrivals [lmap iterm $pins {clock_arrival [$iterm getName]}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set macro_mean [macro_mean_arrival $macro_clock_pins]
set delays 0
while {$macro_mean < $aim - $macro_clock_tolerance && $delays < 8} {
  incr delays
  insert_buffer -buffer_cell $macro_delay_buffer -load_pins [get_pins macro_clock_root/A] \
    -location [list $tap_x $tap_y] -buffer_name macro_clock_delay -net_name macro_clock_delay
  estimate_parasitics -placement
  set macro_mean [macro_mean_arrival $macro_clock_pins]
}
puts [format "cts: macro clock tree aimed at %.1f ps, reached %.1f ps behind %d delay buffers" \
  $aim $macro_mean $delays]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tee $reports/4_cts_clock.rpt
tee -quiet -file $tee {report_clock_latency -digits 1}
tee -quiet -append -file $tee {report_clock_skew -setup -digits 1}
tee -quiet -append -file $tee {report_clock_skew -hold -digits 1}

# Limits, setup at both corners, then hold with scan_en free so that the shift paths are repaired too
repair_design_scan_free
repair_timing -setup -setup_margin $setup_margin
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
    incr hold_count
  }
}
detailed_placement
check_placement
estimate_parasitics -placement

# Figures
set tee $reports/4_cts_timing.rpt
tee -quiet -file $tee {report_clock_latency -digits 1}
tee -quiet -append -file $tee {report_clock_skew -setup -digits 1}
tee -quiet -append -file $tee {report_clock_skew -hold -digits 1}
foreach corner $corners {
  tee -quiet -append -file $tee "report_checks -path_delay max -scenes $corner -group_path_count 5 -format end"
  tee -quiet -append -file $tee "report_checks -path_delay min -scenes $corner -group_path_count 5 -format end"
}
tee -quiet -append -file $tee {report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout}}
tee -quiet -append -file $tee {report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout}}
report_clock_figures $macro_clock_pins $macro_launch $hold_area $hold_count

save_stage 4_cts
