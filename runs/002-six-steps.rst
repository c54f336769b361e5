002 Six steps
=============

``NUM_STEPS`` was set to 6 (commit 16e40d2), the cases regenerated and
each trial lane given its own copy of a step entry, since the six-candidate
trial run had its worst path on the fan-out of the shared entry register.

==========================================  ==========  ==========
figure                                      5 steps     6 steps
==========================================  ==========  ==========
cells                                       50,808      58,381
flops                                       9,127       10,301
cell area (um2)                             12,849      13,896
SLVT share                                  20%         16.5%
estimated slack                             -25 ps      -69 ps
==========================================  ==========  ==========

The worst estimated paths moved to the trial quantizers: the residual
registers of the grouper fan out to twelve multipliers, and the rounding stage
of the E8 quantizer (``y`` to ``delta``). The count stays 27,000 cells, or 32%,
below the planned 85,000, because a candidate is smaller than planned. No
function was added or cut to close the gap. The estimate is judged at
placement (run 003), where it met the limit of -34 ps.
