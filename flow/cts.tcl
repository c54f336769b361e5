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

# Register file clock gates off core_clk, to be hung on the macro subtree
set faults [macro_clock_faults $macro_gate_count]
if {[llength $faults] > 0} {
  error "register file clocking: [join $faults {; }]"
}
set macro_gates [macro_clock_gates]
set macro_clock_pins [concat {*}[dict values $macro_gates]]
set gate_clocks [dict create read {} write {}]
dict for {name pins} $macro_gates {
  set port [expr {[[[lindex $pins 0] getMTerm] getName] eq "rclk" ? "read" : "write"}]
  set iterm [[$block findInst $name] findITerm CLK]
  $iterm disconnect
  dict lappend gate_clocks $port $iterm
}
puts [format "cts: %d register file clock gates (%d read, %d write) for %d macro clock pins taken off core_clk" \
  [dict size $macro_gates] [llength [dict get $gate_clocks read]] [llength [dict get $gate_clocks write]] \
  [llength $macro_clock_pins]]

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
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $macro_gates [$inst getName]]} {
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

# Register file clock gates on a subtree of their own from the tap, one branch for the read ports and one for
# the write ports, each delayed so that its macro clock pins see the clock about the lead ahead of the flops that
# launch into them. A read branch also keeps the lead over the flops that capture the read data, because the
# tile buffer read is the block's longest path. A feed from the register tree's leaves loads those nets with
# long wires to the macro edges and upsets the flops behind them.
proc port_flops {iterm role} {
  set inst [get_full_name [get_cells -of_objects [get_pins [$iterm getName]]]]
  set port [string index [[$iterm getMTerm] getName] 0]
  set flops {}
  if {$role eq "launch"} {
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {[string index $name 0] ne $port || $name eq "${port}clk"} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          lappend flops [get_full_name $start]
        }
      }
    }
  } elseif {$port eq "r"} {
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          continue
        }
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
        if {[llength $clock_pin] == 1} {
          lappend flops [get_full_name $clock_pin]
        }
      }
    }
  }
  lsort -unique $flops
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {clock_arrival $pin}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set macro_launch [dict create launch {} capture {}]
foreach iterm $macro_clock_pins {
  foreach role {launch capture} {
    dict set macro_launch $role [$iterm getName] [port_flops $iterm $role]
  }
}

foreach port {read write} {
  set pins [lmap iterm $macro_clock_pins {
    if {[[$iterm getMTerm] getName] ne "[string index $port 0]clk"} continue
    $iterm getName
  }]
  set launch_aims {}
  set capture_aims {}
  foreach pin $pins {
    lappend launch_aims [expr {[mean_arrival [dict get $macro_launch launch $pin]] - $macro_clock_lead}]
    set capture [dict get $macro_launch capture $pin]
    if {[llength $capture] > 0} {
      lappend capture_aims [expr {[mean_arrival $capture] - $macro_read_lead}]
    }
  }
  # A read branch is aimed at the flops that capture its data alone: a few picoseconds either way decide the
  # tile buffer read, the block's longest path, and the pair skew limit of 60 ps.
  set aim [expr {[tcl::mathop::+ {*}$launch_aims] / [llength $launch_aims]}]
  if {[llength $capture_aims] > 0} {
    set aim [expr {[tcl::mathop::+ {*}$capture_aims] / [llength $capture_aims]}]
  }

  set net [odb::dbNet_create $block macro_${port}_clock]
  $net setSigType CLOCK
  foreach iterm [dict get $gate_clocks $port] {
    $iterm connect $net
  }
  # The read branch takes the clock one trunk buffer ahead of the tap. From the tap itself, routed rclk led the
  # coder's sample registers by only 16.5 to 26.0 ps at SS (run 008), and no delay buffer can make a branch earlier.
  set feed $tap_net
  if {$port eq "read" && [llength $trunk_outputs] > 1} {
    set feed [lindex $trunk_outputs end-1]
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_${port}_root]
  [$root findITerm A] connect [$block findNet $feed]
  [$root findITerm Y] connect $net
  place_inst -name macro_${port}_root -location [list $tap_x $tap_y]
  clock_tree_synthesis -clk_nets macro_${port}_clock \
    -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones -no_tree_balance
  estimate_parasitics -placement

  set mean [mean_arrival $pins]
  # A delay buffer that would overshoot the aim by more than the branch falls short of it is taken out again.
  set delays 0
  while {$mean < $aim - $macro_clock_tolerance && $delays < 8} {
    set before $mean
    set input [[$root findITerm A] getNet]
    set buffer [get_full_name [insert_buffer -buffer_cell $macro_delay_buffer -load_pins [get_pins macro_${port}_root/A] \
      -location [list $tap_x $tap_y] -buffer_name macro_${port}_delay -net_name macro_${port}_delay]]
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    if {$mean - $aim > $aim - $before} {
      set inst [$block findInst $buffer]
      set output [[$inst findITerm Y] getNet]
      [$root findITerm A] connect $input
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      set mean [mean_arrival $pins]
      break
    }
    incr delays
  }
  puts [format "cts: %s register file clocks from %s aimed at %.1f ps, reached %.1f ps behind %d delay buffers" \
    $port $feed $aim $mean $delays]
}

# Port budgets follow the tree
set ::clock_tree_built 1
each_mode {
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
port_budgets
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
each_mode {unset_case_analysis [get_ports scan_en]}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
each_mode {set_case_analysis 0 [get_ports scan_en]}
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

# Every register file clock pin still on its own gate, and every gate loaded
set faults [macro_clock_faults $macro_gate_count]
if {[llength $faults] > 0} {
  error "register file clocking after the tree: [join $faults {; }]"
}
puts "cts: every register file clock pin is driven by its clock gate, and every clock gate is loaded"

save_stage 4_cts
