# Spare cells: the plan of the specification's section on spare cells, read by the spare stage only, so that the
# stages before it keep their inputs and rebuild as they did without spares.

# One group on a grid of this pitch over the standard-cell rows (um), the first point half a pitch in from the
# core's lower left corner
set spare_grid 20.0
# and on a finer grid over the ring node and the register unit, where placement puts them west of the die's middle
# at about (61, 44) and (67, 65) um, given as {x0 y0 x1 y1} in um on the die; the coarse points inside it are
# dropped
set spare_band_grid 10.0
set spare_band {30.0 0.0 100.0 60.0}

# A group: masters and counts, all RVT, the flavour that synthesis uses most in the control logic. Inverters,
# NAND2 and NOR2 come twice or more, as the control logic and release 1.1's cones use them most.
set spare_mix {
  INVx1_ASAP7_75t_R 5
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  NAND3x1_ASAP7_75t_R 1
  NOR3x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1
  OA211x2_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
  HB1xp67_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
# a second scan flop in each group of the band
set spare_band_extra {SDFHx1_ASAP7_75t_R 1}
# the tie-low cell that holds every input of its group
set spare_tie TIELOx1_ASAP7_75t_R
# a clock gate in SLVT, as the bank gates are, in every fourth group whose nearest register belongs to a unit with
# bank gates. It is the DC kind that the tree sized the bank gates to (ICGx5p33DC to ICGx8DC), at the drive that a
# few flops need. The benches bind their gate probe into every ICGx4 in SLVT, the RTL's gate cell, so a spare of
# that cell would be counted as a bank gate.
set spare_gate ICGx4DC_ASAP7_75t_SL
set spare_gate_every 4
set spare_gated_units {u_trial u_color u_grouper u_slot_ctrl u_packer u_out_buffer u_regs}

# A grid point on a macro, or within this distance of one (its keep-out), is dropped (um)
set spare_macro_keepout 1.0
# A point between two macros of the same row whose gap is under this width lies in a pin channel (um): each
# channel keeps at most one group, and a group stays this far from the register file clock gates and the buffers
# of their branches (um)
set spare_channel_width 10.0
set spare_gate_clearance 3.0
# The cells of a group may land at most this far from their grid point (um)
set spare_max_displacement 6.0

# A grade's settings (FBC_GRADE_SETTINGS) take the place of these, where its placement moves the control units
if {[info exists ::env(FBC_GRADE_SETTINGS)] && $::env(FBC_GRADE_SETTINGS) ne ""} {
  source [file join $root_dir $::env(FBC_GRADE_SETTINGS)]
}
