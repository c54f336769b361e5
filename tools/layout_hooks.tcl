# Router commands that OpenROAD lacks, for the layout scripts

# Holds nets to a range of routing layers, for the global and the detailed router
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers {*}$nets
}

# Buffers and resizes as repair_design does, including the nets of ports under case analysis
# (scan_en), whose loads would otherwise stay on one driver
proc repair_design_with_case_ports {args} {
  repair_design -case_ports {*}$args
}

# Times the inputs of a gate that carry one signal one at a time, as OpenSTA does, rather than as switching
# together
proc time_inputs_apart {} {
  set_joint_inputs 0
}
