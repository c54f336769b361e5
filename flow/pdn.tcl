# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh, M5 straps over the macros

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc strap {grid layer spec} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $spec width] -spacing [dict get $spec spacing] \
    -pitch [dict get $spec pitch] -offset [dict get $spec offset]
}

# Core grid. M7 carries no straps, only the via stacks from the M6 straps up to the M9 mesh.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M8 $mesh_m8
strap core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing of V6 and V8, so their pitch is set
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch [dict get $via_cut_pitch M6]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $via_cut_pitch M8]

# Macros: their supply pins run on M4 across the macro, so M5 straps over it reach them
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
