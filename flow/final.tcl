# Final database: fill, supplies, netlist and constraints for sign-off

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock.tcl
open_stage 5_2_spares
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Gaps left by the route get plain fill only, since decap next to routed wires can break spacing
set fill_masters {}
foreach cell [lsearch -all -inline $fill_cells FILLER*] {
  foreach vt $vt_flavors {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement

set block [ord::get_db_block]
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill
  } elseif {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "final: $cells cells, $fill fill and decap cells"
report_design_area

write_sdc -no_timestamp $build_dir/6_final.sdc
save_stage 6_final

# The sign-off netlist leaves out taps and the fill of every flavor
set physical [list $tap_master]
foreach cell $fill_cells {
  foreach vt $vt_flavors {
    lappend physical [regsub {_L$} $cell _$vt]
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
