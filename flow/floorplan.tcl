# Floorplan: outline, macros, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
open_stage ""
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Outline, frozen with the RTL: the die at 1.6:1 on the row and site steps, the core inside it at 63% of the
# frozen netlist. The netlist's own need is reported against it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scan_growth [scan_swap_growth]
set needed [expr {$cell_area + $scan_growth + $macro_area}]
lassign $core_size core_width core_height
foreach {name value step} [list width $core_width $core_step_x height $core_height $core_step_y] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "the core $name of $value um is off its $step um step"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 + scan swap %.1f um2 + macros %.1f um2 = %.1f um2" \
  $cell_area $scan_growth $macro_area $needed]
puts [format "outline: core %.3f x %.3f um, %.1f um2, starting utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {100.0 * $needed / ($core_width * $core_height)}]]
puts [format "outline: die %.3f x %.3f um, %.1f um2, %.4f:1" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros by role, from the instance names
set roles [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  set role ""
  foreach part [split [$inst getName] {./}] {
    if {[regexp {^([LA])([0-7])$} $part -> kind bank]} {
      set role [expr {$kind eq "L" ? "luma" : "alpha"}]$bank
    } elseif {[regexp {^C([0-7])([ab])$} $part -> bank half]} {
      set role chroma$bank$half
    } elseif {[regexp {^O([01])$} $part -> index]} {
      set role output$index
    }
  }
  if {$role eq "" || [dict exists $roles $role]} {
    error "macro [$inst getName] has no role or a second one ($role)"
  }
  dict set roles $role $inst
}
if {[dict size $roles] != 34} {
  error "found [dict size $roles] of the 34 macros"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Tile buffer along the north edge, eight bank columns from the west. The luma macro is
# mirrored and the alpha macro not, so both pin edges face the channel between them,
# and the two chroma macros face each other across the same channel in the row below.
lassign [macro_size [dict get $roles luma0]] wide_width wide_height
lassign [macro_size [dict get $roles chroma0a]] chroma_width chroma_height
set alpha_offset [snap [expr {$wide_width + $luma_alpha_channel}] $macro_grid_x]
set bank_width [expr {$alpha_offset + $wide_width}]
set bank_pitch [snap_down [expr {($core_width - $bank_width) / 7.0}] $macro_grid_x]
if {$bank_pitch < $bank_width} {
  error "a core of $core_width um is too narrow for eight bank columns of $bank_width um"
}
set wide_y [snap_down [expr {$core_ury - $wide_height}] $macro_grid_y]
set chroma_y [snap_down [expr {$wide_y - $tile_row_gap - $chroma_height}] $macro_grid_y]
for {set bank 0} {$bank < 8} {incr bank} {
  set x [expr {$core_llx + $bank * $bank_pitch}]
  set channel_west [expr {$x + $wide_width}]
  set channel_east [expr {$x + $alpha_offset}]
  put_macro [dict get $roles luma$bank] $x $wide_y MY
  put_macro [dict get $roles alpha$bank] $channel_east $wide_y R0
  put_macro [dict get $roles chroma${bank}a] [snap [expr {$channel_west - $chroma_width}] $macro_grid_x] $chroma_y MY
  put_macro [dict get $roles chroma${bank}b] $channel_east $chroma_y R0
}
set tile_buffer_bottom [expr {$chroma_y - $macro_halo}]
puts [format "floorplan: bank pitch %.3f um, channel %.3f um, tile buffer from y %.3f" \
  $bank_pitch [expr {$channel_east - $channel_west}] $chroma_y]

# Output macros stacked at the east edge, pins facing west; the strip east of them
# holds the port registers of the compressed interface
lassign [macro_size [dict get $roles output0]] output_width output_height
set output_x [snap [expr {$core_urx - $output_edge_strip - $output_width}] $macro_grid_x]
set output1_y [snap_down [expr {$chroma_y - $output_gap - $output_height}] $macro_grid_y]
set output0_y [expr {$output1_y - $output_height}]
if {$output0_y < $core_lly} {
  error "the output macros need [format %.3f [expr {$core_lly - $output0_y}]] um more height under the tile buffer"
}
put_macro [dict get $roles output1] $output_x $output1_y R0
put_macro [dict get $roles output0] $output_x $output0_y R0

# The 128x64 register file starts its M4 supply straps 24 nm from its pins, and an access via
# that the router drops inside a macro drags the pin's wire along a strap. M5 is blocked over
# the pin band of every macro, so each pin is reached from outside.
set m5 [[ord::get_db_tech] findLayer M5]
set band [expr {round($macro_pin_band * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $band}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $band}] [$box yMax]
  }
}

# Pins
proc port_names {pattern} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }
}
set south_controls {}
foreach pattern {core_rst_n ring_* scan_en} {
  lappend south_controls {*}[port_names $pattern]
}
lappend south_controls scan_in\[$scan_core_chains\] scan_out\[$scan_core_chains\]
set south_controls [lsearch -all -inline -not -exact $south_controls ring_clk]
set edge_top [format %.3f [expr {$tile_buffer_bottom - 2.0}]]
set_io_pin_constraint -pin_names [port_names pix_*] -region left:$core_lly-$edge_top
set_io_pin_constraint -pin_names [port_names cmp_*] -region right:$core_lly-$edge_top
set control_east [expr {$core_llx + $south_control_span}]
set_io_pin_constraint -pin_names [concat $south_controls ring_clk] -region bottom:$core_llx-$control_east
set strip_width [expr {($core_urx - $control_east) / $scan_core_chains}]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set west [format %.3f [expr {$control_east + $chain * $strip_width}]]
  set east [format %.3f [expr {$control_east + ($chain + 1) * $strip_width}]]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] -region bottom:$west-$east
}
# The clock pin is moved onto the nearest M7 track and inside the die. At the bare location its shape
# sat off the M7 grid and across the die edge, and the router left a marker at each.
if {$pin_table eq ""} {
  place_pin -pin_name core_clk -layer $clock_pin_layer -location [list [expr {$core_llx + $clock_pin_offset}] 0] \
    -force_to_die_boundary
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
} else {
  # Pins from the pin table, shape for shape, so that every layout fits the same slot. The pin placer places
  # them from the netlist and would move most of them.
  set stream [open [file join $root_dir $pin_table]]
  set count 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1 status
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
    # DEF's FIXED is the database's FIRM
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr count
  }
  close $stream
  if {$count != [llength [$block getBTerms]]} {
    error "$pin_table places $count pins of [llength [$block getBTerms]]"
  }
  puts "floorplan: $count pins as in $pin_table"
}
set clock_pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
lassign [lmap side {xMin yMin xMax yMax} {expr {double([$clock_pin_box $side]) / $dbu}}] pin_x0 pin_y0 pin_x1 pin_y1
puts [format "floorplan: core_clk pin on %s from (%.3f, %.3f) to (%.3f, %.3f)" \
  $clock_pin_layer $pin_x0 $pin_y0 $pin_x1 $pin_y1]

# Scan flops
swap_scan_flops

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Power grid
source $flow_dir/pdn.tcl

report_design_area
save_stage 2_floorplan
