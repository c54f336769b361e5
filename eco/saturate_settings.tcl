# Release 1.3.1 metal-only change: what the script looks for, and the spares it may take

# Counters and the PIX_ERRORS bank gate, as synthesis named them
set counter_pix u_regs.pix_errors
set counter_locked u_regs.locked_writes
set pix_gate u_regs.u_pix_errors_gate.g_bank.u_icg
set pix_event_register u_regs.pix_error_event*
set ring_reset_register u_ring_reset_sync.stage2_n*

# The detects on each counter's 32 QN pins (and the ring reset for LOCKED_WRITES), by level. NOR gates give the
# AND of their true inputs, NAND gates its complement. NOR3s keep the trees shallow and take the fewest cells;
# release 1.1's mapping needs only 2 of them near the register unit, against 20 there, and the first levels keep
# some NOR2s in the mix to leave the other kinds' reserve as it is.
set pix_levels {
  {NOR3x1_ASAP7_75t_R 8 NOR2x1_ASAP7_75t_R 4}
  {NAND3x1_ASAP7_75t_R 4}
  {NOR2x1_ASAP7_75t_R 2}
}
set locked_levels {
  {NOR3x1_ASAP7_75t_R 9 NOR2x1_ASAP7_75t_R 3}
  {NAND3x1_ASAP7_75t_R 4}
  {NOR2x1_ASAP7_75t_R 2}
}
# The new enable: the old enable and the detect meet in an AOI21 behind an inverter, and a BUFx4 drives the
# enable's 21 loads, two inverters among them, as the AO32x2 that synthesis put there did.
set locked_invert INVx1_ASAP7_75t_R
set locked_merge AOI21x1_ASAP7_75t_R
set locked_driver BUFx4_ASAP7_75t_R

# PIX_ERRORS: the detect's two last nets are ANDed and ORed into the gate's event input by one AO32. Synthesis's
# carry into bit 31 is a ripple of 16 gates (528 ps at SS from the gated clock), and the detect built on it missed
# the gate's 52.8 ps setup by 23 ps, so it is found and reported but not used.
set pix_use_carry 0
set pix_merge AO32x1_ASAP7_75t_R

# How far back from a D pin the cone search goes, in cells
set cone_depth 12

# Nets of the change take these names
set net_prefix eco_sat
