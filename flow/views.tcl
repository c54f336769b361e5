# Hand-off views of the final layout, one session each: a corner's Liberty and SPEF, or a mode's constraints

source [file join [file dirname [info script]] settings.tcl]
set view_corner [expr {[info exists ::env(FBC_VIEW_CORNER)] ? $::env(FBC_VIEW_CORNER) : "slow"}]
set view_mode [expr {[info exists ::env(FBC_VIEW_MODE)] ? $::env(FBC_VIEW_MODE) : ""}]
if {$view_corner ni $corners} {
  error "FBC_VIEW_CORNER must be one of $corners"
}
set mode_sdc $sdc_func
if {$view_mode ni {"" func}} {
  set mode_sdc $root_dir/constraints/fbc_$view_mode.sdc
}
if {![file isfile $mode_sdc]} {
  error "no constraints for mode '$view_mode': $mode_sdc"
}

# A session holds one corner, or the fast model takes the slow corner's clock-to-output
set corners [list $view_corner]
set threads [thread_count]
open_stage 6_final

# The clock ports get no driving cell. The chip's spine drives them, and write_timing_model would count the
# cell's delay into every arc of the model.
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set_driving_cell_ports {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $mode_sdc
rename set_driving_cell {}
rename set_driving_cell_ports set_driving_cell
set_propagated_clock [all_clocks]

# Constraints of a mode, with the port budgets resolved against this tree
if {$view_mode ne ""} {
  set path $build_dir/fbc_top_$view_mode.sdc
  write_sdc -no_timestamp $path
  puts "views: $view_mode constraints written"
  exit
}

# ASAP7 has one set of extraction rules, so both corners' SPEF come from the same wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/6_final_$view_corner.spef
write_spef $spef
read_spef $spef

write_timing_model -corner $view_corner -library_name fbc_top_$view_corner $build_dir/fbc_top_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/fbc_top.lef
}
puts "views: $view_corner Liberty and SPEF written"
