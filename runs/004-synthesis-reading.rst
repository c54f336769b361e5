004 Bench on synthesis's reading of the RTL
===========================================

The first mutant check stopped before drawing any mutant: with no mutant on,
the workload run failed on the RTL as synthesis reads it, while it passed on the
RTL in Verilator and in the simulator::

    ERROR 1039.4 ns [workload]: tile 40 beat 2: data c58f877f..., expected ba440440...

Reading one module at a time through synthesis's front end, with the rest as
RTL, showed the grouper alone to fail. Comparing both readings of it side by
side in one simulation gave the first difference on the chroma store::

    DIFF 979.0 ns write_co rtl=0000002f853 yosys=00000000053

The indexed part-select ``co_store[11*quad +: 11] <= quad_co`` kept only quad
0's sample after an idle stretch. Each quad now writes its own field under a
decoded enable. The workload, latency and enable runs then passed on that
reading, and the whole mutant check ran: 23 of 30 mutants caught in the whole
draw (85% needed) and 16 of 20 in control logic (70% needed). The survivors
are listed in signoff/pending and answered by new bench runs.

The bench then gained the boundary run (commit 7d27701), in which each tile
is sent with its own step table so that a trial candidate's count decides the
output, a window check on reads of a free-running counter, and non-trivial
alpha through slots 10 and 11. The mutant check on that bench:

=======================  ======  =====
draw                     before  after
=======================  ======  =====
all (85% needed)         23/30   27/30
control (70% needed)     16/20   18/20
=======================  ======  =====

Two quantizer mutants in the whole draw still survive, since no tile hits the
rounding case they change. The clock gate hold count, the ring node's position
reset value and a stuck ``ch_seen`` in the trial also survive and may change
no output.
