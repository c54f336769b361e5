# Layout settings for fbc_top, by stage

# Paths
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize [expr {[info exists ::env(FBC_BUILD)] ? $::env(FBC_BUILD) : "$root_dir/build/fbc"}]]

# commands that only the router has, kept with the tools
source $root_dir/tools/layout_hooks.tcl

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set top fbc_top
set netlist [expr {[info exists ::env(FBC_NETLIST)] ? $::env(FBC_NETLIST) : "$build_dir/synth.v"}]
set sdc_func [expr {[info exists ::env(FBC_SDC)] ? $::env(FBC_SDC) : "$root_dir/constraints/fbc_func.sdc"}]

# Libraries
set vt_flavors {L SL R}
set vt_names {L LVT SL SLVT R RVT}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Corners, slow first
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
foreach corner $corners {
  set tag $corner_tag($corner)
  set corner_libs($corner) {}
  foreach vt $vt_flavors {
    set name [dict get $vt_names $vt]
    set dir $platform_dir/lib/NLDM
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend corner_libs($corner) $dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_$release
    }
  }
  # The macros have a single view, used at both corners
  lappend corner_libs($corner) {*}$macro_libs
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Layers
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
# The platform's estimates stop at M7; these are the extraction rules' sheet values for the mesh
set mesh_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Floorplan
# Core of the frozen outline; with the margins the die is 200.88 x 125.82 um (1.597:1)
set core_size {196.56 121.5}
set core_margin 2.16
# Core height in pairs of rows, width in steps of sites and M5 tracks
set core_step_y 0.54
set core_step_x 0.432
# Macro origins on these steps keep their M4 pins on tracks and their edges on sites
set macro_grid_y 0.048
set macro_grid_x 0.054
set macro_halo 1.0
set macro_pin_band 0.1
set macro_gate_gap 0.8
set row_min_width 3.0
set luma_alpha_channel 6.0
set tile_row_gap 3.0
set output_gap 1.2
set output_edge_strip 10.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30.0
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set clock_pin_layer M7
# On an M7 track. The nearest track to 2.0 um routed as clean, but its placement left the SLVT share over its limit.
set clock_pin_offset 2.080
# Pins from the pin table (a path from the project's root), which holds release 1.3's pins, or placed by the pin
# placer if empty
set pin_table constraints/fbc_pins.txt
set south_control_span 40.0

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 10.8 offset 1.2}
set m6_width 0.576
set m6_pair_offset 0.55
set macro_m5_strap {width 0.216 spacing 0.284 pitch 1.0 offset 0.3}
set mesh_m8 {width 2.0 spacing 4.0 pitch 12.0 offset 2.0}
set mesh_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set via_cut_pitch {M6 {0.34 0.08} M8 0.114}
set stack_columns 2

# Scan
set scan_core_chains 8
set scan_band_rows 4

# Placement
set place_density 0.62
set setup_margin 20.0

# Clock tree
# SLVT clock buffers keep the insertion under budget at SS
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_step 75.0
set clock_trunk_layers M6-M7
set clock_wire_layer M5
set clock_max_skew 50.0
set clock_max_slew 60.0
set macro_clock_names {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
# One delay step is about 15 ps at SS before a BUFx12f root (22 ps with a BUFx4), fine enough to put the read
# clocks between their 20 ps lead over the capturing flops and the 60 ps pair limit.
set macro_delay_buffer BUFx6f_ASAP7_75t_SL
set macro_clock_tolerance 8.0
set macro_clock_lead 30.0
set macro_read_lead 40.0
set macro_gate_count 42
set hold_margin 5.0

# Routing
set layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
set route_setup_margin 10.0
set route_slew_margin 20
set eco_rounds 3
set eco_reach 1.5
# Hold margin at FF on extracted wires, kept for the chip's flat timing. The hold cell is one that the
# repairs may not choose (*xp*), so it is named here.
set eco_hold_margin 10.0
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_rounds 3
set route_setup_floor -10.0
# SLVT share that the eco stage keeps (percent of the standard cells, 0 for none), turning SLVT logic with more
# setup slack than the floor (ps) into LVT
set slvt_target 0
set slvt_floor 8.0
# Setup repair on the extracted wires of the eco stage (1 to run it), and the slack it aims for (ps)
set eco_setup_repair 0
set eco_setup_margin 5.0
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Timing
# Port budgets under one set of constraints for both corners (shared), or a mode for each corner (corner),
# whose budgets count from that corner's register nearest the mean, as sign-off times one corner a session
set port_timing shared
# A gate's inputs that carry one signal switch together (the router's default), or apart as sign-off times them
set gate_inputs together

# Grade
# A faster grade's settings, from the file that FBC_GRADE_SETTINGS names, take the place of those above
if {[info exists ::env(FBC_GRADE_SETTINGS)] && $::env(FBC_GRADE_SETTINGS) ne ""} {
  source [file join $root_dir $::env(FBC_GRADE_SETTINGS)]
}

# Session
proc open_stage {previous} {
  global tech_lef cell_lefs macro_lefs corners corner_libs build_dir netlist top dont_use port_timing gate_inputs
  if {$port_timing eq "corner"} {
    foreach corner $corners {
      set_mode $corner
    }
    set read {}
    foreach corner $corners {
      foreach lib $corner_libs($corner) {
        if {$lib ni $read} {
          read_liberty $lib
          lappend read $lib
        }
      }
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
  if {$previous eq ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $netlist
    link_design $top
  } else {
    read_db $build_dir/$previous.odb
  }
  if {$port_timing eq "corner"} {
    foreach corner $corners {
      define_scene $corner -mode $corner -liberty $corner_libs($corner)
    }
    main_mode
  }
  if {$gate_inputs eq "apart"} {
    time_inputs_apart
  }
  set_dont_use $dont_use
}

proc read_constraints {} {
  global sdc_func platform_dir mesh_layer_rc port_timing corners
  if {$port_timing eq "corner"} {
    foreach corner $corners {
      read_sdc -mode $corner $sdc_func
      if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_mode $corner
        set_propagated_clock [all_clocks]
      }
    }
    main_mode
  } else {
    read_sdc $sdc_func
  }
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $mesh_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
  }
}

# Runs a script in each corner's mode, or once where the corners share the constraints
proc each_mode {script} {
  global port_timing corners
  if {$port_timing ne "corner"} {
    uplevel 1 $script
    return
  }
  foreach corner $corners {
    set_mode $corner
    uplevel 1 $script
  }
  main_mode
}

# Queries without a corner (find_timing_paths, pin slacks) read the current mode, which is the slow corner's
# between steps
proc main_mode {} {
  global port_timing corners
  if {$port_timing eq "corner"} {
    set_mode [lindex $corners 0]
  }
}

# The register nearest the mean arrival of a clock at one corner, {pin early late}. Macros and clock gates
# are no sinks of the tree and are left out.
proc nearest_mean_arrival {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [list [get_full_name $pin] $early $late]
    }
  }
  if {[llength $arrivals] == 0} {
    error "port budgets: $clock reaches no register at $corner"
  }
  set sum 0.0
  foreach item $arrivals {
    lassign $item pin early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set ranked [lmap item [lsort -index 0 $arrivals] {
    lassign $item pin early late
    list [expr {abs(($early + $late) / 2 - $mean)}] $pin $early $late
  }]
  lrange [lindex [lsort -real -index 0 $ranked] 0] 1 end
}

# Port budgets against the reference that sign-off takes. In a mode a corner, each port delay is set again
# against the register nearest the mean arrival at that corner, as at_mean_arrival picks it in sign-off's
# session of one corner. In the router at_mean_arrival picks one register for both corners, and the stages
# read the constraints before any extraction. Call this after the tree, each time the parasitics change.
# The router still times an output's reference pin as a capturing clock pin (late for hold, early for setup,
# with reconvergence credit), while sign-off takes its arrival on the data's side. Output paths therefore read
# 12 to 26 ps worse than at sign-off (run 026).
proc port_budgets {} {
  global port_timing corners
  if {$port_timing ne "corner"} {
    return
  }
  foreach corner $corners {
    set_mode $corner
    set stream [file tempfile path .sdc]
    close $stream
    write_sdc -no_timestamp $path
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    file delete $path

    # {command side clock value} -> ports
    set delays {}
    set seen {}
    foreach line $lines {
      if {![regexp {^set_(input|output)_delay } $line]} continue
      if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$} \
          $line -> command value clock side port]} {
        error "port budgets: can't read '$line'"
      }
      if {[dict exists $seen $command $side $port]} {
        error "port budgets: $port has a delay on more than one clock"
      }
      dict set seen $command $side $port 1
      dict lappend delays [list $command $side $clock $value] $port
    }
    if {[dict size $delays] == 0} {
      error "port budgets: no port delay in mode $corner"
    }

    set references {}
    dict for {key ports} $delays {
      lassign $key command side clock value
      if {![dict exists $references $clock]} {
        lassign [nearest_mean_arrival $clock $corner] pin early late
        dict set references $clock $pin
        puts [format "port budgets: %s %s from %s (%.1f to %.1f ps)" $corner $clock $pin $early $late]
      }
      $command -clock $clock -$side $value -reference_pin [get_pins [dict get $references $clock]] [get_ports $ports]
    }
  }
  main_mode
}

proc save_stage {name} {
  global build_dir tap_master fill_cells
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/$name.v
}
