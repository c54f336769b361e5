011 White-box bench on the release netlist
==========================================

The white-box bench (the extra bench of the sign-off configuration, with the
port probes and the clock check bound into the register file models) had only
ever run on the RTL. Sign-off's gate-level simulation runs the plain bench on
the netlists, so nothing had shown that the probes find their macros in a
netlist. This run takes all eleven white-box runs, the gates run first, onto
the final routed netlist of release 1.0, and makes that a repeatable check.

What ran
--------

The netlist is ``/var/cache/fbc-release/fbc/6_final.v``, written by the final
stage of run 010's release build of commit d36f13e (sha256 ``ae98dc46...``,
8,396,504 bytes). It holds the clock tree, the nine stitched scan chains and
the 34 register files as instances, 66,757 instances in all. The build folder
was only read.

The check ran from commit 2838ef8, whose RTL, models and case
files are those of d36f13e. Its bench differs from d36f13e's by one line,
which prints the probe count at the head of the cover report::

    make check-whitebox-netlist CHECK_NETLIST=/var/cache/fbc-release/fbc/6_final.v CHECK_THREADS=3

The target runs ``scripts/whitebox_netlist_test``. It compiles the kit's cell
models from ``platforms/asap7/verilog/stdcell`` as libraries, with wrappers for
the LVT and SLVT names, the project's models (``models/*.v``), the netlist and
the bench files named in the extra bench, and it runs each plusargs entry with
``+period_ns=0.68``. The simulator is the one that the scan shift check uses
for netlists, in four states with every register starting at X and without
the cells' timing, at three threads. scan_en is held at 0 by the bench.
Verilator was not needed. Every run compiles the netlist afresh, and the
seconds below include that.

Results
-------

All eleven runs passed, and all 34 probes reported in each of them::

    netlist /var/cache/fbc-release/fbc/6_final.v: 66757 instances, 34 register files, 34 of them named NAME.u_macro
    white-box bench: pass, 11 runs on /var/cache/fbc-release/fbc/6_final.v

==========================  ======  =======  =========  ======  ========
run                         result  seconds  simulated  probes  bins hit
==========================  ======  =======  =========  ======  ========
+test=gates                 pass    2.4      6,923 ns   34      72 of 72
+test=workload              pass    1.8      4,068 ns   34      45 of 72
+test=latency               pass    1.8      4,988 ns   34      27 of 72
+test=backpressure +seed=1  pass    1.9      4,708 ns   34      61 of 72
+test=backpressure +seed=2  pass    2.1      5,833 ns   34      56 of 72
+test=ring                  pass    1.5      13,393 ns  34      10 of 72
+test=enable                pass    1.6      6,173 ns   34      34 of 72
+test=pixlast               pass    2.0      3,348 ns   34      23 of 72
+test=resets +seed=1        pass    2.1      11,783 ns  34      33 of 72
+test=resets +seed=2        pass    2.4      11,843 ns  34      35 of 72
+test=boundary              pass    4.3      88,608 ns  34      30 of 72
==========================  ======  =======  =========  ======  ========

The whole target took 27 s. The wall times depend on the machine's load, and
a first trial of the same runs by hand, with other work on the machine, took
3.6 to 7.8 s a run. Only the gates run asks for every bin, and it hits all 72.
The other runs only print their counts.

Some lines of the gates run's cover report on the netlist::

    COVER 34 register file probes
    COVER read after 16 idle clocks, luma   banks 0-7: 3 2 2 2 1 2 2 1
    COVER read of a bank in the clock after another bank's, banks 0-7: 1 3 1 1 1 1 1 1
    COVER read and write in one clock, luma   banks 0-7: 86 49 14 16 9 10 8 18
    COVER first luma read after power-on: 1, after a later core reset: 2 of 2
    COVER 72 of 72 bins hit
    BENCH PASS

For comparison, the same eleven runs were made once by hand on the RTL in the
same simulator, in four states. Apart from the compile warning at the head of
each log, which names a file without a time unit (fbc_pkg for the RTL, below
for the netlist), the logs of the RTL and the netlist agree line for line, so
every cover count and FIGURE line is the same:

==================  =========================  =========================
figure              RTL                        6_final.v
==================  =========================  =========================
runs passed         11 of 11                   11 of 11
probes reporting    34                         34
gates run bins      72 of 72                   72 of 72
cycles_per_tile     80.00                      80.00
latency_cycles      25                         25
==================  =========================  =========================

Notes from the netlist
----------------------

The macros are escaped names in the netlist (``\u_tile_buffer.L0.u_macro``),
and the probes' name reader takes the unit from the text before
``.u_macro`` in them as it does in the RTL. The README's claim that the same
bench runs at gate level now holds for the final netlist.

The layout resized every clock gate, so the final netlist holds only
ICGx8DC (43) and ICGx5p33DC (2) in SLVT, the 42 register file gates among
them, and none of the cells of the project's gate model. They ran on the kit's
latch model through the SLVT wrapper, and the clock check passed with them.

Each run prints one warning, that the fakeregfile_128x64 model has no time
unit while other files have one. The model has no delays, so its time unit
does not change the result.

Failing inputs
--------------

A copy of the netlist under the build folder had the enable of bank 0's luma
read gate (``u_tile_buffer.g_gate[0].u_luma_read.g_macro.u_icg``) tied to
1'b1. Every run failed, on the clock check after about 17 ns::

    test=gates                 FAIL        0.4      -         -
        exit 1, no BENCH PASS, no probe count, no cover report, build/fbc/own_checks/whitebox_6_final_l0_read_open/test=gates.log
        ERROR 16.7 ns [gates]: fbc_tb.dut.u_tile_buffer.L0.u_macro.u_clock_check: rclk pulsed while the read port was not enabled
    ...
    white-box bench: FAIL, 11 of 11 runs on build/fbc/scratch/6_final_l0_read_open.v
    make: *** [tools/checks.mk:81: check-whitebox-netlist] Error 1

A netlist path that does not exist stops the check before any run::

    white-box bench: FAIL, no netlist build/fbc/scratch/missing.v

A second copy with the instance of L7's macro deleted (33 register files)
failed all eleven runs as well. L7's read data is then undriven, and the X
that it spreads reached the output buffer's enables, so the clock checks of
O0 and O1 ended each run at ten errors before the cover report. The check
reported these runs as having no probe count. A netlist that lost a probe
without losing its logic was not tried.

Later runs
----------

The same check ran on the release 1.0.1 build of run 013 (commit a2b2439,
whose synthesized and final netlists equal release 1.0's bit for bit):

- on the synthesized netlist (build/fbc/synth.v, 59,292 instances) from X,
  all eleven runs passed in 36 s with the counts of the final netlist;
- on the final netlist from a random start, with the simulator's two-state
  mode seeding every register and memory bit at random (seed 1), all eleven
  runs passed in 60 minutes, the boundary run alone taking 21 minutes. The
  gates run hit all 72 bins. A second seed was started and stopped, to leave
  the cores to other runs.

Not checked
-----------

- Of the netlists of earlier stages, none was run.
- One random start state was tried, and only on the final netlist.
- The cells ran without timing, so this says nothing about timing, and
  scan_en was never raised.
- The check is in no other make target, in the landing checks or in the
  sign-off configuration. sign-off's white-box bench still runs on the RTL
  only.
