# Hand-off views of the final layout at one corner: Liberty, SPEF, and the LEF abstract with the slow corner
#   FBC_VIEW_CORNER   slow or fast

source [file join [file dirname [info script]] settings.tcl]
set view_corner $::env(FBC_VIEW_CORNER)
if {$view_corner ni $corners} {
  error "FBC_VIEW_CORNER must be one of $corners"
}

# A session holds one corner, or the fast view takes the slow corner's clock-to-output
set corners [list $view_corner]
open_stage 6_final

# The clock ports lose their driving cell, which would otherwise be counted into every arc of the model
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in {core_clk ring_clk}} continue
    set port
  }]
  set_driving_cell_ports {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename set_driving_cell_ports set_driving_cell
set_propagated_clock [all_clocks]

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
