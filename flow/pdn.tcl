# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh, M5 straps and via stacks over the macros

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc strap {grid layer spec} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $spec width] -spacing [dict get $spec spacing] \
    -pitch [dict get $spec pitch] -offset [dict get $spec offset]
}

# The M6 straps run in pairs in the middle of the gaps between the M8 straps. A stack from M6 to
# M9 can't pass through an M8 strap, not even one of its own net, so this puts two stacks at every
# crossing of an M6 pair with an M9 strap of its net. M6 can't be wider than 640 nm, hence pairs.
set m8_pitch [dict get $mesh_m8 pitch]
set m6_straps {}
foreach side {-1 1} {
  lappend m6_straps [dict create width $m6_width spacing [expr {$m8_pitch / 2.0 - $m6_width}] pitch $m8_pitch \
    offset [expr {[dict get $mesh_m8 offset] + $m8_pitch / 4.0 + $side * $m6_pair_offset}]]
}

# Core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
foreach spec $m6_straps {
  strap core M6 $spec
}
strap core M8 $mesh_m8
strap core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing of V6 and V8, so their pitch is set. M7 holds only
# the stacks, and two columns of cuts keep each M7 landing under its 640 nm maximum width.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch [dict get $via_cut_pitch M6] -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $via_cut_pitch M8]

# Macros: M5 straps over each one reach its M4 supply pins, and the core's M6 straps cross them.
# The core grid leaves the macro areas alone, so this grid makes the stacks from M6 to M9 there.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M9} -cut_pitch [dict get $via_cut_pitch M6] -max_columns $stack_columns

pdngen
