# Settings of the 625 ps grade over flow/settings.tcl and the synthesis script's, by stage

# Synthesis
# At medium effort synthesis missed 625 ps by 107 ps by its own estimate and relaxed the clock; at high effort
# by 13 ps. The netlist is proved equal to the RTL in under a minute.
set synth_effort high
# The netlist hangs on the order in which synthesis meets the gates. After a change of a few gates in the
# register unit the one draw at high effort came out slower in the trial quantizers (FA chains) and missed
# the clock at global route by 12 ps, so synthesis draws four times and keeps the best by its estimate.
set synth_tries 4

# Clock tree
# The read clocks lead the coder's capturing flops by 40 ps in the base grade. Here the coder's address
# registers, which launch into the read ports, come 58 to 64 ps after the routed read clocks of banks 4 and 5
# (pair limit 60 ps), while the worst register file read keeps 29 ps, so the lead is 30 ps.
set macro_read_lead 30.0

# Routing
# The repairs at 625 ps leave about a third of the cells SLVT. The eco stage brings the share under 28% with
# a margin.
set slvt_target 26.5
# The route leaves setup a few ps short at SS on extracted wires: the eco stage resizes those paths
set eco_setup_repair 1

# Spares
# Placement at 625 ps puts the ring node and the register unit near the ring pins, at about (58, 23) and (66, 21)
# um, where release 1.3 had them at (142, 6) and (152, 12). The band of the fine grid follows them.
set spare_band {30.0 0.0 100.0 60.0}
# The repairs here size one bank gate to ICGx4DC in SLVT, which the gating bench's probe then binds into, so the
# spare clock gate is its LVT twin, of the same footprint and pins
set spare_gate ICGx4DC_ASAP7_75t_L

# Timing
# A gate's inputs timed apart, as sign-off times them (run 026). A mode for each corner (port_timing corner) put
# the input ports within 1 ps of sign-off, but the eco stage's slack queries then disagreed with its worst slack
# by 4 ps, so the grade keeps the shared constraints.
set gate_inputs apart
