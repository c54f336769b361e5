hamartia-fbc specification
==========================

hamartia-fbc compresses the render output of one GPU render backend at a
fixed 2:1 ratio. It takes 16x16 RGBA8 tiles at one 2x2 pixel quad per clock,
converts them to YCoCg-R with 4:2:0 chroma, splits each tile into 80 groups of
eight samples and codes every group as a point of the E8 lattice. While a tile
streams in, a trial quantizer counts the tile's code length at every
candidate step. A coder then rereads the tile from a 16-slot tile buffer and
codes it at the finest step that fits in 4,096 bits. The block is one flat
level on ASAP7 with 34 SRAM macros, clocked at 680 ps at the slow corner.

The ports, registers, the register ring and the reset behaviour are in the
interface specification (doc/interface.rst). This document defines the coding
arithmetic, the pipeline and the physical plan. The Python reference model in
``model/`` follows it bit for bit.

Sizing parameter
----------------

``NUM_STEPS`` in ``fbc_pkg`` is the number of candidate steps. It sets the
number of trial quantizers and so most of the area. It is accepted from 2 to
6. The value in use and how it was chosen are given under `Sizes and
margins`_.

Tile and beat order
-------------------

A tile is 16x16 pixels, sent as 64 beats. Each beat is one quad (2x2 pixels).
The tile is divided into eight blocks of 4 pixels across and 8 down, in raster
order: block ``b`` has its top left pixel at ``x = 4*(b % 4)``, ``y = 8*(b / 4)``.
A block is sent as its eight quads in raster order, so quad ``q`` of block
``b`` (beat ``8*b + q`` of the tile) covers the pixels at
``x = 4*(b % 4) + 2*(q % 2)`` and ``y = 8*(b / 4) + 2*(q / 2)``, two across and
two down. The beat layout of the pixels is in the interface specification.

Color transform
---------------

Every pixel is converted with the reversible YCoCg-R transform. All
operations are on two's complement integers, and ``>>`` is an arithmetic
shift (floor division by a power of two)::

    Co = R - B                 9 bits signed
    t  = B + (Co >> 1)
    Cg = G - t                 9 bits signed
    Y  = t + (Cg >> 1)         8 bits, 0 to 255

Alpha passes unchanged. The chroma sample of a quad is the sum of the four
pixels' Co (and of their Cg), 11 bits signed from -1,020 to 1,020. It is the
quad's average with two fraction bits, so the 4:2:0 step loses nothing before
quantization.

Groups
------

A group is eight samples of one component. Each block gives ten groups, in
this order, which is also the order of the tile's code:

====  =======  ===========================================================
k     group    samples ``s0`` to ``s7``
====  =======  ===========================================================
0     Y0       luma of quads 0 and 1: top row left to right, then bottom row
1     A0       alpha, the same pixels
2     Y1       luma of quads 2 and 3
3     A1       alpha of quads 2 and 3
4     Y2       luma of quads 4 and 5
5     A2       alpha of quads 4 and 5
6     Y3       luma of quads 6 and 7
7     A3       alpha of quads 6 and 7
8     Co       chroma samples of quads 0 to 7
9     Cg       chroma samples of quads 0 to 7
====  =======  ===========================================================

In a chroma group, ``s_i`` is the sample of quad ``i`` of the block, in beat
order. Within a luma or alpha group, ``s0`` to ``s3`` are the top row of the two quads
(quad ``2j`` top left, top right, quad ``2j+1`` top left, top right) and ``s4``
to ``s7`` the bottom row in the same order. Group ``g = 10*b + k`` is the g-th
of the tile's 80 groups. Luma and alpha group ``j`` of a block is complete at
the block's beat ``2j + 1``, and both chroma groups at its beat 7.

The component class of a group is luma (Y), alpha (A) or chroma (Co and Cg).
Luma and alpha share the arithmetic below, and chroma differs only in the
widths and the shift.

Group mean and residual
-----------------------

The mean is coded with six bits. For luma and alpha::

    S    = s0 + ... + s7              0 to 2,040
    m    = S >> 5                     0 to 63
    base = 4*m + 2
    r_i  = s_i - base                 -254 to 253

For chroma::

    S    = s0 + ... + s7              -8,160 to 8,160
    m    = S >> 8                     -32 to 31
    base = 32*m + 16
    r_i  = s_i - base                 -2,028 to 2,028

The field ``m`` is sent as six bits, unsigned for luma and alpha and two's
complement for chroma, and the decoder rebuilds ``base`` from it. The residual
ranges above are bounds. Since the mean comes from the group's own samples,
the residuals that occur are narrower (-222 to 225 for luma and alpha,
-1,780 to 1,779 for chroma, by exhaustive search in the model).

Scaling
-------

Each step table entry holds an 8-bit scale ``c`` (0 to 255), the reciprocal
of the step in fixed point, and a Rice parameter ``k`` (0 to 7) for each class.
A residual is scaled to a value ``y_i`` in units of 1/16::

    luma, alpha:  y_i = (r_i * c) >> 4
    chroma:       y_i = (r_i * c) >> 7

Both stay within 4,049 in magnitude (13 bits signed). For luma, ``c / 256``
is the reciprocal step, so ``c = 64`` means a step of 4. Chroma samples carry
two fraction bits and Co and Cg span twice the range of Y, so the chroma
shift is three bits larger and a chroma step is twice the luma step in Co
and Cg units. The extra shift is also what makes the coarsest entry fit for
every chroma group (see `Coarsest entry`_).

Nearest E8 point
----------------

E8 is the union of two cosets of D8, the integer vectors whose coordinate
sum is even. Coset 0 is D8 itself, and coset 1 is D8 shifted by 1/2 in every
coordinate. A point of coset 1 is written ``n + 1/2`` with integer ``n``, and
``n`` then also has an even sum. For each coset the scaled vector ``y`` is
rounded coordinate by coordinate, in units of 1/16::

    coset 0:  n_i = (y_i + 8) >> 4     e_i = y_i - 16*n_i          (-8 to 7)
    coset 1:  n_i = y_i >> 4           e_i = y_i - 8 - 16*n_i      (-8 to 7)

If the sum of ``n`` is odd, one coordinate is rounded the other way. It is the
coordinate with the largest ``|e_i|``, and the lowest index among equals. If
its ``e_i`` is 0 or more, ``n_i`` is raised by one and ``e_i`` lowered by 16,
otherwise ``n_i`` is lowered by one and ``e_i`` raised by 16. The squared
distance of the coset is then ``d = e_0^2 + ... + e_7^2``. The group takes
coset 1 if ``d1 < d0`` and coset 0 otherwise, so a tie goes to coset 0.

Example: ``y = (24, 0, 0, 0, 0, 0, 0, 0)``, which is 1.5 in the first
coordinate. Coset 0 rounds to ``n = (2, 0, ..., 0)`` with ``e_0 = -8`` and the
other errors 0. The sum is even, so ``d0 = 64``. Coset 1 rounds to
``n = (1, 0, ..., 0)`` with ``e = (0, -8, ..., -8)``. The sum is odd, and the
first coordinate with the largest error is ``n_1``, which goes to -1 with
``e_1 = 8``. Then ``d1 = 7*64 = 448``, and coset 0 wins with the point
(2, 0, ..., 0).

Group code
----------

The coded values are ``v_i = n_i`` for ``i = 0`` to 6, and ``v_7 = n_7 >> 1``.
The least significant bit of ``n_7`` is not sent, because it equals the parity
of ``n_0 + ... + n_6``. Each value is mapped to an unsigned ``u`` by
``u = 2v`` for ``v >= 0`` and ``u = -2v - 1`` otherwise.

Each ``u`` is written as a length-limited Rice code with the class's
parameter ``k``. With ``q = u >> k``:

- if ``q < 5``: ``q`` one bits, a zero bit, then the ``k`` low bits of ``u``,
  ``q + 1 + k`` bits in all;
- otherwise (the escape): five one bits, then ``u`` in ten bits, 15 bits in
  all.

``u`` stays below 1,024 at every scale (it is at most 508), so ten bits always
hold it. A group's code is, in stream order::

    m (6 bits)   coset (1 bit)   code(u_0) ... code(u_7)

The coset bit is 1 for coset 1. In the escape the five ones come first and the
ten bits of ``u`` follow.

Its length is ``7 + len(u_0) + ... + len(u_7)``. The longest is
``7 + 8*15 = 127`` bits, since ``q + 1 + k`` is at most ``4 + 1 + 7 = 12``.

Multi-bit fields (``m``, the remainder bits, the escape value and the header)
are written least significant bit first.

Compressed tile
---------------

A compressed tile is exactly 4,096 bits. It is a bit stream in which bit
``p`` is bit ``p % 128`` of word ``p / 128``, and words 0 to 31 leave the block
as beats 0 to 31. The stream holds:

1. a 4-bit header: the index of the chosen step;
2. groups 0, 1 and 2;
3. zeros up to bit 128, if the stream is shorter than 128 bits at this point
   (nothing is added if it already reaches 128)
   (word 0 is closed after group 2, so that the first beat never waits for a
   run of short groups);
4. groups 3 to 79;
5. zeros to bit 4,096.

The length of a tile at step ``j`` is therefore
``max(4 + L0 + L1 + L2, 128) + L3 + ... + L79`` with ``Lg`` the code length of
group ``g`` at that step.

Step decision
-------------

The step table has ``NUM_STEPS`` entries, finest first. Entries 0 to
``NUM_STEPS - 2`` are registers of the register ring, and the last entry is
the constant ``c = 1``, ``k = 0`` for every class. The trial quantizer measures
the tile's length at every entry and takes the lowest index whose length is
4,096 or less. The last entry always fits (below), so a decision always
exists.

A scale of 0 is accepted and sets every scaled value to 0. The entries need
not be ordered by length, and the lowest index that fits is taken whatever the
others give. After a ring reset the programmable entries hold these defaults (entry ``i``
exists only if ``i < NUM_STEPS - 1``):

=====  =====  ======  =======  ========
entry  scale  k luma  k alpha  k chroma
=====  =====  ======  =======  ========
0      128    3       2        3
1      64     2       1        2
2      32     1       1        1
3      16     1       0        1
4      8      0       0        0
=====  =====  ======  =======  ========

Coarsest entry
--------------

With ``c = 1`` the scaled value is ``y_i = r_i >> 4`` for luma and alpha and
``r_i >> 7`` for chroma. The residual bounds above give ``-16 <= y_i <= 15`` in
both cases. Coset 0 then rounds to ``n_i`` in -1 to 1 and coset 1 to -1 to 0,
and the parity fix moves one coordinate by one, so ``|n_i| <= 2`` and
``|v_7| <= 1``. With ``k = 0`` that is ``u_i <= 4``, or at most 5 bits, for
``i < 7``, and ``u_7 <= 2``, or at most 3 bits. A group is at most
``7 + 7*5 + 3 = 45`` bits. The longest tile is then
``max(4 + 3*45, 128) + 77*45 = 139 + 3,465 = 3,604`` bits, which fits in 4,096
with 492 bits to spare, whatever the tile holds.

Pipeline
--------

The data flows west to east through these units:

==================  =========================================================
unit                job
==================  =========================================================
fbc_in_port         skid buffer at the west edge, beat count, pix_last check,
                    tag capture, tile discard
fbc_color           YCoCg-R per pixel, chroma sums per quad
fbc_grouper         builds groups and their means, writes the tile buffer,
                    feeds the trial lanes
fbc_trial           two trial lanes of ``NUM_STEPS`` candidates, tile length
                    counters, step decision
fbc_e8_quant        scale and nearest E8 point of one group
fbc_code_len        code length of one point
fbc_slot_ctrl       the 16 slots in arrival order, with tag, step and state
fbc_tile_buffer     32 macros, write decode, read select in the read cycle
fbc_coder           rereads a slot one group per clock, quantizes, Rice-codes
fbc_packer          packs codes into 128-bit words
fbc_out_buffer      two output macros, a four-tile table, the east port
fbc_ring_node       register ring node on ring_clk
fbc_regs            configuration, counters, crossings
==================  =========================================================

The trial quantizer has two lanes, and each takes one whole group a clock.
The luma and alpha lane is busy on every clock of a sustained stream, since a
luma and an alpha group complete every two beats. The chroma lane takes the
Co and Cg groups of a block in the two clocks after the block's last beat. The
last beat of a tile completes four groups at once, and the lanes take them in
two clocks. Each lane holds ``NUM_STEPS`` quantizers and code length units, one
for each entry. The coder uses the same two modules, so its code length equals
the trial count by construction, and an assertion in the coder checks it on
every tile.

The trial count of the luma and alpha lane starts at 4 (the header), and the
lane applies the pad to 128 after its third group of the tile, which is
group 2. The tile's length at each entry is the sum of the two lanes' counts.

Latency
-------

The latency is counted from the rising edge T that takes a tile's last input
beat to the edge at which its first output beat is first seen with cmp_valid
high, with both buffers empty and cmp_ready high. The table gives the edge at
which each step is taken, as the bench's latency run measured it on the RTL
(the same count at Rice k = 0 and k = 1).

=====================================================  ======  ======
step                                                   edge    clocks
=====================================================  ======  ======
input register, color transform, group sums and
residuals, last luma, alpha and chroma groups taken
by the trial lanes                                     T+5     5
quantizers, code lengths, lane counts, tile sums and
step decision                                          T+13    8
coder: scale, round and code group 0 (its read, mean
and residual ran during the decision)                  T+21    8
groups 1 and 2                                         T+23    2
packer closes word 0 and writes it                     T+24    1
port register loaded in the write clock, cmp_valid
seen high                                              T+25    1
total                                                          25
=====================================================  ======  ======

The limit is 26 clocks, so one clock is spare. The coder starts reading its
slot at T+9, five clocks before the decision, when the trial raises its early
signal, so that the mean and residual of group 0 are ready when the step is.

The pipeline differs from the first budget (22 clocks) in two places. The
front end needs five clocks, because the chroma sums, the group mean and the
residual each take most of a clock at 680 ps. The coder needs eight clocks
after the decision, since it carries the quantizer (four clocks), the code
length (two) and the assembly of the code bits (two).

Throughput
----------

The coder takes 80 clocks for 80 groups, and starts the next tile on the clock
after the last group of the previous one, so a sustained stream runs at 80
clocks a tile. Input takes 64 beats a tile and output 32, so both have slack.
The packer holds up to two words plus the longest group code and writes at most
one word a clock. A group adds at most 127 bits, so the packer never holds up
the coder. Only the words that a tile's code occupies are written into the
output buffer, and the port sends zero words for the rest.

Memories
--------

All 34 macros are fakeregfile macros with a read port and a write port. Each
port takes core_clk through a clock gate that is enabled for exactly the edges
at which the port reads or writes (see Clocking). A read returns the word one
clock after its address, 218 ps after the clock edge in the typical view. A read and a write of one address
in one clock return X in the project's macro model, and the design never makes
one.

===========  ===================  =====  ======================================
instances    macro                count  contents
===========  ===================  =====  ======================================
L0 to L7     fakeregfile_64x64    8      bank b: slots 2b and 2b+1, one luma
                                         group a word
A0 to A7     fakeregfile_64x64    8      the same for alpha
C0a to C7b   fakeregfile_32x46    16     bank b: four chroma samples a word,
                                         44 of 46 bits used
O0, O1       fakeregfile_128x64   2      four compressed tiles of 32 words,
                                         O0 bits 63:0, O1 bits 127:64
===========  ===================  =====  ======================================

Slot ``s`` lives in bank ``s / 2`` at half ``s % 2``. A luma or alpha word holds
sample ``s_i`` in bits ``8i+7:8i`` at address ``32*(s % 2) + 4*b + j``. A chroma
word holds four samples of 11 bits at address ``16*(s % 2) + 2*b + h``. Macro
``Cba`` holds Co samples 0 to 3 at ``h = 0`` and Cg samples 4 to 7 at ``h = 1``,
and ``Cbb`` the other halves. The Co and Cg halves that complete together (after
quad rows 1 and 3 of a block) therefore go to different macros, and no macro
ever sees two writes in a clock. The coder reads a chroma group from both
macros of a bank at one address.

The input writes slot ``w`` while the coder reads slot ``r`` on the other port.
A slot is read only after it is complete, so the two never touch one
address. The read data passes an 8:1 bank select and a component select inside
the read cycle, before the coder's first register. That read is the longest
path from a macro: 240 ps in the macro and about 330 ps of select and OR tree
at SS on the routed layout, with 83.7 ps of setup slack (run 010). A read port whose
gate stayed shut holds its last word, and the select flags, registered with
the read address, mask every macro that was not read.

Sizes and margins
-----------------

The first synthesis at 680 ps with five steps gave 50,808 cells. One candidate
step costs 6,000 to 8,600 cells (about 7,500 on average), against the plan's
9,000, so ``NUM_STEPS`` is 6, the value nearest the planned 85,000 cells. Six
steps synthesize to 58,381 cells, 27,000 below the plan. No logic was added to
close the gap, which comes from smaller candidates and from far fewer buffers
before layout than the plan assumed.

The outline was sized from the frozen netlist: its standard cells (8,346.6
um2), the growth when flops become scan flops (750.7 um2) and the 34 macros
(5,941.4 um2), 15,038.6 um2 in all, need a core of 23,870.8 um2 at 63%
utilization. The requirement's 1.6:1 is the outline's, so it is taken on the
die. The core height is a whole number of row pairs (0.54 um) and the width a
whole number of 0.432 um steps (two sites, one M5 track pair), and the margins
are 2.16 um on every side:

==========================================  ==================  ==========
item                                        size (um)           area (um2)
==========================================  ==================  ==========
core, 455 steps by 225 row pairs            196.560 x 121.500   23,882.0
die, core and two 2.16 um margins           200.880 x 125.820   25,274.7
==========================================  ==================  ==========

The die is 1.5966:1. No die on these steps between 25,250 and 25,300 um2 comes
closer to 1.6:1 (the next, 201.744 x 125.28 um, is 1.6104:1). With the 42
register file clock gates the netlist starts at 63.6% of the core, and routing
and repair raise the utilization to about 67% (run 010).

Hold is repaired to 5 ps at the tree and route stages, on estimated wires.
Since release 1.2.1 the eco stage then puts a hold cell before every endpoint
that the extracted wires show under 10 ps at FF. That keeps room for the 4 to
6 ps by which a chip's flat timing can read hold inside a block worse than the
block's own sign-off, and for the 1 ps or so by which sign-off reads hold
tighter than the flow's extraction (+0.8 against +1.55 ps on release 1.2's
layout). On release 1.2.1 the 75 cells this took sit on scan shift hops, and
sign-off reads +9.2 ps (run 019).

RTL freeze
----------

The RTL was frozen with a die of 25,274 um2, first drawn at 200.016 x 126.360
um around a 195.696 x 122.040 um core (1.583:1, because the ratio had been
taken on the core) and reshaped at the same area to the outline above. From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test. One has been made since. Run 007 counted 274 mW of the block's
335 mW in the register files' clock pins, because the kit's Liberty charges
1.345 pJ on each edge of rclk and wclk whether the port is enabled or not, and
every pin took every edge. Every register file port now takes its clock
through a gate (run 008).

Floorplan
---------

The tile buffer lies along the north edge in eight bank columns, bank 0 at the
west, at a pitch of 24.786 um. In the top row each bank's luma macro (mirrored)
and alpha macro face each other across a channel of 6.004 um that holds their
pins, and the two chroma macros face each other below that channel. The tile
buffer's lower row starts at y = 75.792 um. The two output macros
stand one above the other at the east edge, below the tile buffer, with their
pins facing west toward the packer. Macros are placed R0 or MY only, so their
M4 pins stay on horizontal tracks. M5 is blocked over the 0.1 um pin band of
each macro, so the router reaches every pin from outside the macro. The
128x64 register file starts its M4 supply straps 24 nm from its pins, and an
access via inside it had led pin wires along a strap (run 007).

The pixel ports are on the west edge and the compressed ports on the east
edge, on M4 and M6, below the tile buffer. The ring, reset and scan ports are
on the south edge on M5 and M7, with each core chain's scan ports in its own
strip. core_clk enters on M7 at the west end of the south edge. The pin
placer put them there for release 1.3, and every layout since takes release
1.3's pins shape for shape from the pin table (constraints/fbc_pins.txt,
written by scripts/pin_table.py from release 1.3's floorplan DEF), so every
release fits the same slot. On another netlist the pin placer moves most of
them (309 of 352 pins for release 1.4's).

Clocking
--------

core_clk runs from its pin through a trunk of three BUFx16f buffers on M6 and
M7, with double width and spacing, to a tap at the centroid of the sinks. The
gated trees of the trial, coder and packer and the ring_clk tree are built
first, and the tree from the tap is built after them, so that it balances the
delay behind the clock gates. Clock buffers are SLVT, because LVT buffers put
the flops at about 400 ps.

Every register file port takes core_clk through an fbc_clock_gate whose enable
is the port's enable for the coming edge. The macros that always share an
enable share a gate, which gives five gates a tile buffer bank (luma read,
alpha read, chroma read, luma and alpha write, chroma write) and one read and
one write gate for the two output macros, 42 in all. The gates are open while
core_rst_n is asserted and while scan_en is high, like the other gates. A gate
drives one or two 25 fF macro pins, which a bare ICGx1 would give about 190 ps
of slew at SS, so each is an ICGx4 in SLVT (the repairs may size it up) placed
beside its macros' pin edge, with no buffer after it.

The gates form the macro subtree. Before the tree is built, the flow takes
their clock inputs off core_clk, leaves each macro pin on its gate, and hangs
the read gates and the write gates on two branches of their own, each
delayed at its root to its own aim. The write branch starts at the tap and is
aimed 30 ps ahead of the flops that launch into the macros, which gives the
macros' 50 ps hold at the fast corner with few hold buffers. The tile buffer
read is the block's longest path, so rclk must stay at least 20 ps ahead of
the coder's sample registers at SS, and no pair may differ by more than 60 ps.
From the tap the routed read clocks led them by only 16.5 to 26.0 ps (run
008). The read branch is therefore fed one trunk buffer ahead of the tap and
aimed 40 ps ahead of the capturing flops' mean, and a delay step is a BUFx6f
of about 15 ps, so that the branch lands inside that window. A gate's delay
scales about 2.3:1 from SS to FF, against 1.5:1 for the tree, so the leads
shrink at the fast corner, and the clock table is read at both corners. A
check at the start and at the end of the tree stage fails the stage unless
every macro clock pin is driven by its own gate and every gate is loaded.

The tile buffer's port enables come from the coder's kind flags, which it
registers one clock ahead from the group count, because a read gate samples
its enable at its own clock, ahead of the macro pins. Decoded from the group
count, the chroma read enable of bank 7 missed the gate's setup by 8.4 ps at
global route.

Register clock gating
---------------------

Besides the three unit gates and the 42 register file gates, 65 bank gates
give a register bank a clock edge only in a clock where the bank loads. A bank
is the registers of one unit that share a load condition. Every bank gate is
an fbc_clock_gate instance in the RTL with ``BANK`` set, which maps to an
ICGx4 in SLVT. We instantiate the gates rather than let synthesis infer them,
so that each enable, including its unit's busy term, is written where it can
be read and checked, every gate takes scan_en at its test pin and is held open
by its domain's reset in one place, and the gates keep stable names for the
flow and the clock tables. The gates are opened by registers, or by a decode of
registers in the clock before, because a gate samples its enable at its own
clock pin, which leads its flops by the gate's delay.

==============  =================================  =====  ===============================  =====
unit            bank                               flops  load condition                   gates
==============  =================================  =====  ===============================  =====
fbc_trial       quantizer stages 1 to 4, luma and  2,250  the lane's valid at taps 0 to    4
                alpha (six steps)                         3 of its valid pipeline
fbc_trial       quantizer stages 1 to 4, chroma    2,475  the same, chroma lane            4
fbc_trial       length stages 1 and 2, each lane   390    taps 4 and 5                     4
fbc_trial       lane counts, each lane             140    la_count, ch_count (tap 6)       2
fbc_trial       step table copies                  125    the four clocks after a          1
                                                          configuration copy
fbc_color       stages 1 and 2                     268    a beat enters the stage          2
fbc_grouper     left quad of a pair                84     an even quad                     1
fbc_grouper     pair hold and write address        144    an odd quad                      1
fbc_grouper     chroma store, one field a quad     176    quad q of a block                8
fbc_grouper     chroma sums                        28     every quad                       1
fbc_grouper     block hold                         95     the last quad of a block         1
fbc_grouper     lane registers, luma and alpha     75     a group goes to the lane         1
fbc_grouper     lane registers, chroma             98     a group goes to the lane         1
fbc_slot_ctrl   slot tags                          384    tile_open for that slot          16
fbc_slot_ctrl   start registers                    32     can_start                        1
fbc_packer      write word                         139    a word is full (emit)            1
fbc_out_buffer  tile tags                          96     out_reserve for that entry       4
fbc_out_buffer  output queue                       262    a held beat, or a beat arriving  1
                                                          while the port register is full
fbc_regs        core-side counters                 352    the counter's registered event,  11
                                                          for PIX_ERRORS only while below
                                                          0xFFFFFFFF (from release 1.3.1)
==============  =================================  =====  ===============================  =====

The flop counts are the synthesized netlist's. A gate of the trial or the
packer takes its unit's busy flag into its own enable and sits on core_clk, so
no flop is behind two gates and a bank never sees an edge that the unit gate
would not pass. The trial gate keeps only what no bank gate takes, which is the
lanes' control pipelines.

The output queue's gate is the one whose enable is wider than the bank's load
condition. A push or pop also depends on cmp_ready, a port input that arrives
340 ps into the clock, too late for a gate that samples its enable ahead of its
flops. The gate opens whenever a beat is held in the queue, or one arrives
while the port register is full, and the queue keeps its own load enables
inside, so its contents are the same in every cycle. Under a held output with
beats queued the gate stays open.

The core-side counters are the eleven core counters of the register table,
each behind a gate of its own, and they count only the events that their gates
pass. Up to release 1.3 every one of them wraps at 2^32 and its gate opens on
its registered event. From release 1.3.1 PIX_ERRORS stops at 0xFFFFFFFF, for the
reason given in the interface specification under Error counter saturation.
Its gate opens on an error only while the count is below all ones, and on a
core reset as every bank gate does, so a core reset still clears a saturated
count. The all-ones term is a decode of the counter's own registers, so the
enable still comes from registers as every gate's must.
STATUS.PIX_LAST_ERROR is not behind the gate and still takes every error. The
other ten counters keep their gates and wrap as before.
LOCKED_WRITES lives on ring_clk with no bank gate, and from release 1.3.1 it
counts a locked step table write only while it is below 0xFFFFFFFF.

Three kinds of bank loaded on every clock before release 1.2 were given a load
enable from their stage's valid. The color stages are read only by the next
stage and the grouper, both of which take them only under quad_valid or
s1_valid. In the trial, a stage's registers are read
only by the next stage, which now loads only when the group moves on, and the
lane counts add only under la_count and ch_count, so a stage that holds while
no group passes it is never read. The grouper's lane registers (la_res,
la_mean, la_alpha, la_first, la_last, and ch_res, ch_first, ch_last) are read
only by the trial's first stage and valid pipeline, and only the first is
clocked with the lane's valid. The control bits enter the trial's valid
pipeline on every clock, but each is used there only together with the valid
bit beside it.

The step table copies in the trial (la_entry and ch_entry) load in the four
clocks after a configuration copy, while copy_age counts up in fbc_regs. They
therefore take the new table at the first edge after cfg_steps changes, as
they did on the trial gate, and the input takes no tile until copy_age reaches
4. Opened by a lane's valid instead, a copy would still hold the old entry at
the edge that scales the first group of the tile after a new table, while the
coder reads the new one.

Each bank gate is the root of a clock tree of its own, built before the tap's
tree like the unit gates' trees (see Clocking), so the tap's tree sees the
latency behind every gate and feeds it early by that much. A gate drives the
root buffer of its tree, and its flops land with the free flops: at SS the
bank gates' flops arrive between 239.2 and 264.8 ps, and every flop between
258.8 and 281.9 ps (run 018).

We also built the arrangement in which each gate is cloned by placement
cluster to drive at most 32 flops with no buffer after it, the clones being fed
one level above the leaves. It met timing, but its 368 gates take a clock edge
in every cycle and the tree that feeds them is not gated, so the clock network
drew 7.78 mW against 5.28 mW, and the block 69.14 mW against 66.59 mW with the
same RTL (run 017). The trees behind the bank gates are kept for that reason.

With the tree balanced at SS, a gate's delay shrinks more than a buffer's at
FF, so gated flops land earlier there than free ones. Where a bank launches
into a register file (the grouper's pair hold and chroma store), that eats
into the write clock's lead, which is aimed 30 ps ahead of the launching flops
for the macros' 50 ps of hold. On the release layout the write clocks lead the
flops behind bank gates by at least 10.0 ps at SS and 11.3 ps at FF (run 018),
and on one layout of run 017 the chroma store banks saw their edge up to 6.2 ps
before the write clock at FF. Hold buffers on the write data make up the rest,
and the clock table's write lead line and the hold slack at FF show it.

Ungated are the port registers, the reset synchronizers, the crossing flops
(among them cfg_steps and the snapshot), the ring_clk registers and every bank
of fewer than eight flops, so every port shows in every cycle what it showed
before. The coder and packer pipelines load on nearly every clock of a
sustained stream and stay on their unit gates. The slot decisions and the
trial's decision register keep a plain load enable, because only their three
step bits reach logic (the lengths feed an assertion alone), too few for a
gate.

Power grid
----------

M1 and M2 carry the rails, M5 (0.12 um at 10.8 um pitch) and M6 the straps,
and M8 (2 um at 12 um) and M9 (2 um at 6 um) the mesh. M7 holds only the vias
of the stacks from M6 to M9. A stack can't pass through an M8 strap, not even
one of its own net, so the M6 straps run in the middle of the gaps between M8
straps, in pairs of 0.576 um straps 1.1 um apart (12 um pitch for each net),
since M6 may be no wider than 640 nm. Every crossing of an M6 strap with an M9
strap of its net then has a stack, two columns of cuts wide so that its M7
landing stays within the 640 nm maximum width of M7.

Over the macros, M5 straps of 0.216 um at 1 um pitch reach the M4 supply
pins, and the core's M6 straps cross them. The register files draw most of
the power in a band along the north edge and down the east edge, so the stacks
over them matter most. In the first grid the M6 straps ran at 10.8 um under an
M8 mesh at 12 um, which left the north macro rows with no stack at all and
fed them through the 0.12 um M5 straps (run 006).

The feed is the integration notes' array of 16 um bump pads at 40 um pitch
for each rail, given to sign-off as source points on the M9 straps under each
pad. The pads stand on a 20 um lattice centred on the die, with VDD and VSS on
alternate points in both directions, so the north row and the east column of
pads are VSS. With the register file clocks gated the block draws 72.4 mW on
the workload, and the static drop is 2.43% on VDD and 1.58% on VSS (run 010).
VDD reads worse because the register files along the north edge and the
output macros and port registers along the east edge lie next to VSS pads
only.

Spare cells
-----------

A late functional fix, once the base layers are taped out, can only be made in
the metal and via layers. The layout therefore holds spare cells: groups of
unused gates and flops spread over the standard-cell rows, every input tied
low and every output open, which a change takes over by wiring alone. Release
1.1's change (the PIX_LAST_ERROR clear) needed 88 gates and 6 flops, three on
each clock, in the register unit and the ring node on the south edge, and it
placed them as new cells.

The mix of a group follows the control logic. We counted the gates in the
next-state cones of every register of fbc_regs, fbc_ring_node and
fbc_slot_ctrl in the synthesized netlist, 3,104 gates in all
(scripts/spare_plan.py on the release 1.2.1 synthesis):

=======  =====  =====  =======  =====
kind     gates  share  kind     gates
=======  =====  =====  =======  =====
INV      933    30.1%  OR3      82
AO32     398    12.8%  AO21     70
OA332    255    8.2%   OAI21    62
OA211    248    8.0%   AND4     54
AND2     179    5.8%   AO33     47
NOR2     150    4.8%   OA22     35
AND3     148    4.8%   others   204
OR2      122    3.9%
NAND2    117    3.8%
=======  =====  =====  =======  =====

Of these, 87.2% are RVT, 8.2% SLVT and 4.6% LVT. The AND and OR kinds are
built from a NAND or NOR and an inverter when a spare takes their place, so a
group holds mainly inverting gates:

=====================  =====  =================================================
master                 count  use
=====================  =====  =================================================
INVx1_ASAP7_75t_R      5      inverters, and the second stage of AND, OR, AO
NAND2x1_ASAP7_75t_R    2
NOR2x1_ASAP7_75t_R     2
NAND3x1_ASAP7_75t_R    1
NOR3x1_ASAP7_75t_R     1
AOI21x1_ASAP7_75t_R    1
OAI21x1_ASAP7_75t_R    1
AOI22x1_ASAP7_75t_R    1      with an inverter, the 2:1 mux, which the kit lacks
AO32x1_ASAP7_75t_R     1      the load-enable mux that synthesis maps
OA211x2_ASAP7_75t_R    1
XOR2x2_ASAP7_75t_R     1
BUFx4_ASAP7_75t_R      1      a buffer of larger drive
HB1xp67_ASAP7_75t_R    1      a hold buffer
SDFHx1_ASAP7_75t_R     1      the design's scan flop (two in the south band)
TIELOx1_ASAP7_75t_R    1      holds every input of the group
ICGx4DC_ASAP7_75t_SL   1      in every fourth group of the gated units
=====================  =====  =================================================

Every spare but the clock gate is RVT. The clock gate is SLVT like the bank
gates, of the DC kind that the tree sized them to, because a gate in a slower
flavour would clock its flops late against their neighbours. It is not the
ICGx4 of the RTL's gates, since the benches bind their gate probe into every
ICGx4 in SLVT. A group's gate goes into every fourth group, counted in group
order, among the groups whose grid point lies nearest (in x plus y) to a
register of a unit with bank gates (fbc_trial, fbc_color, fbc_grouper,
fbc_slot_ctrl, fbc_packer, fbc_out_buffer, fbc_regs).

The groups lie on a grid of 20 um over the rows, with its first point 10 um in
from the core's lower left corner. Over the band that holds the ring node and
the register unit, the box from 30 to 100 um in x and 0 to 60 um in y, the
grid is 10 um and each group has a second flop. A
grid point on a macro or within 1 um of one is dropped. A point between two
register files of a row with less than 10 um between them lies in a pin channel.
Each channel keeps one group at most, and no spare lands within 3 um of a
register file clock gate or of the buffer that feeds it, to avoid disturbing
the 42 gates whose branches set the worst pair skew. A group's cells take the
free sites nearest to its point, within 6 um, and a point with too few free
sites there is left out.

The count within reach of the register unit and the ring node comes from
release 1.1's change. We rebuilt its cones on the release 1.2.1 synthesis, back
from the three changed and six added registers to registers, macros and ports
(85 gates there, against 88 on release 1.0's patched synthesis), and mapped
each gate onto spare kinds. A kind that the spares hold maps onto itself. AND2
becomes NAND2 and INV, OR2 NOR2 and INV, AND3 NAND3 and INV, OR3 NOR3 and INV,
AND4 two NAND2 and a NOR2, AND5 NAND3, NAND2 and NOR2, AO21 AOI21 and INV,
AO211 AOI21, NAND2 and INV, AO221 AOI22, NAND2 and INV, AO33 two NAND3 and a
NAND2, and AO331 three NAND3 and an INV. With the six registers this gives:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
INV    NAND2  NOR2   NAND3  AO32   SDFH   AOI21  BUF    NOR3   AOI22  OA211
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
56     24     15     12     9      6      3      3      2      1      1
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The spares within 30 um of the register unit, and again within 30 um of the
ring node, must hold at least these counts kind by kind. A unit's place is the
mean place of its registers, and the distance is taken between cell centres.
With five inverters a group, twelve groups must lie within that radius of each
unit, which the 10 um grid of the band gives. Elsewhere the spares come to
about 1% of the placed cells.

On the layout of release 1.4 the grids give 90 points. Fifteen fall on
macros, and four find too few free sites: the two at the west end of the tile
buffer and two on the coarse grid at x = 112 um. That leaves 71 groups, 42 in
the band and 29 elsewhere, with 16 clock gates and 113 flops, 1,549 cells in
all. The 29 groups outside the band hold 613 cells, 0.9% of the 65,898 placed
cells. Three groups lie in pin channels of the tile buffer. Release 1.3's
layout placed 73 groups over the band from 110 to 180 um, where its
placement had put the two units.

Every spare is named ``spare_gNNN_KIND_I`` (group, kind and index, for example
``spare_g012_nand2_1``), and each group's tie net is ``spare_gNNN_lo``. The
flops' D, SI, SE and clock pins are tied low, so a spare flop draws no clock
power, the tree builder never sees it, and it is on no scan chain. The spares
and their tie nets are dont_touch, so no repair, buffering or sizing step can
change or remove them.

Error counters that stop at their maximum
-----------------------------------------

Release 1.3.1 makes PIX_ERRORS and LOCKED_WRITES stop at 0xFFFFFFFF (see the
interface specification, Error counter saturation) and is made on release
1.3's layout from its spares, in the metal and via layers alone. Each counter
needs an all-ones detect, a function of its 32 register outputs alone, which
then qualifies its count enable.

Every register has only QN, so a NOR on QN pins gives the AND of the true bits.
A detect is a tree of spare gates: NOR3 and NOR2 on the QN pins, NAND3 on
those, and two NOR2 that give the two halves of the all-ones term. With 32
inputs that takes 8 NOR3 and 4 NOR2, 4 NAND3 and 2 NOR2, and LOCKED_WRITES's
tree takes the ring reset as a 33rd input (9 NOR3 and 3 NOR2 at the first
level), so that a ring reset still clears a full counter. The trees use NOR3
where it saves a gate, since release 1.1's mapping needs only two of them near
each unit.

PIX_ERRORS's gate takes ENA from a NAND2 of the error event's QN and the core
reset's complement. One AO32 puts ((not event) or full) on that input, so the
gate opens on (event and not full) or reset. Synthesis's carry into bit 31
would have served as most of the detect, but it is a ripple of 16 gates that
arrives 23 ps after the gate's setup at SS. LOCKED_WRITES's 32 D pins are
muxes on one enable net, which already holds the ring reset. Its driver now
drives an inverter, and an AOI21 of the two halves and the inverted enable,
behind a BUFx4, drives the net, so the new enable is (old enable and not full
outside reset). The change takes 40 spares, 19 for PIX_ERRORS and 21 for
LOCKED_WRITES, all near the register unit (run 024).

Releases 1.4 and 2.1 lay both grades out again, so the RTL carries the
change from then on and synthesis builds the two all-ones terms with the rest
of the logic. Release 1.3.1's change script and its patches stay in eco/,
outside the build.

The 625 ps grade
----------------

Release 2.0 adds a second speed grade of the block, fbc_1600, closed at 625
ps at SS (0.63 V, 100 C) for a GPU bin that runs its render backends and L2
at 1.6 GHz. It has the 680 ps grade's function and is a drop-in for it: the
same outline, pins, pin order, macro places and power grid, so the chip can
take either GDS in the same slot. The 680 ps grade stays the base grade.
Release 2.1 is the grade laid out again with the clear handshake of releases
1.4 and 2.1.

The grade builds from the same sources and scripts. Its design description
(grade/design.json) lists rtl/ with a 625 ps core clock, and its benches run
at ``+period_ns=0.625``. The constraints take the core period from the grade
(constraints/fbc_grade.tcl), and the flow takes the few settings in
grade/settings.tcl over its own. No RTL was changed for the grade, so the
pipeline, the latency table above (25 clocks) and the throughput of 80 clocks
a tile hold as they are, and no package setting was needed.

Timing budget at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay in ps, because the neighbours' wires and flops don't
get faster with the clock. A register-to-register path at SS has the period
less the 20 ps of uncertainty, and the 5% derates come on top of the cells and
wires. The crossing and reset bounds and the scan port budgets follow the
period.

=====================================  =============  =============
budget at SS                           680 ps grade   625 ps grade
=====================================  =============  =============
register to register                   660 ps         605 ps
pixel input, inside the block          390 ps         335 ps
compressed output, inside the block    320 ps         265 ps
ring (5 ns clock), each way            2.78 ns        2.78 ns
scan ports in functional mode (30%)    204 ps         187.5 ps
crossings and resets, set_max_delay    680 ps         625 ps
=====================================  =============  =============

Hold is judged at FF with 8 ps of uncertainty, as in the base grade. The
port budgets count from the mean clock arrival at the registers, in the flow
as in sign-off (see the integration notes on port budgets).

The 55 ps
~~~~~~~~~

Release 1.3's layout timed at 625 ps misses by 35.2 ps, five in six failing
endpoints in the trial quantizer (run 025), and the flow keeps about 20 ps
of margin, so the grade needed about 55 ps of real speed. It came from the
order that the plan gives, and stopped at step 2:

1. Synthesis at high effort. At medium effort synthesis missed 625 ps by 107
   ps by its own estimate and relaxed the clock, and the routed layout missed
   by 6 to 8 ps after every repair. At high effort the estimate misses by 13
   ps, the tree stage meets setup (+4.5 ps) and the routed layout keeps +4 ps
   before the eco stage. The netlist is proved equal to the RTL in under a
   minute. One draw at high effort depends on the order in which synthesis
   meets the gates, and for release 2.1, after a change of a few gates in
   the register unit, it built the trial quantizers as slower adder chains
   and the tree stage missed setup by 21.6 ps. The grade therefore takes the
   best of four draws by synthesis's estimate (run 029).
2. The clock tree is built by release 1.3's script. The read clocks are
   aimed 30 ps ahead of the coder's capturing flops, not 40 ps as at 680 ps.
   With 40 ps the routed read clocks of banks 4 and 5 came 65.4 ps ahead of
   the coder's address registers (u_coder.rd_group), which launch into those
   ports, over the 60 ps pair limit, while the worst register file read kept
   29 ps of setup. No lead for other register groups was needed, so no
   useful skew is spent and no hold buffer is added for one.
3. No RTL change.

The flow also times a gate's inputs apart, as sign-off does (run 026). The
router's default adds delay where a gate's inputs switch together, and with
it the repairs chased a few ps that sign-off does not see: the routed layout
read +4 ps of setup before the eco stage with it and +11 ps without.

At 625 ps the repairs choose SLVT for about a third of the cells (33.9% in
run 025), over the 28% limit, and barring SLVT from them altogether missed
setup by 71 ps after the tree. The eco stage therefore turns SLVT logic back
into LVT on the routed database, widest setup slack first, while each cell
keeps more than 8 ps, until the share is under 26.5%. LVT and SLVT cells have
the same footprint and pins, so no wire moves. Then the eco stage repairs
setup once more on the extracted wires, and puts its hold cells in as before.

Pins and spares
~~~~~~~~~~~~~~~

The pin placer places pins from the netlist, and on the grade's netlist it
moved 315 of the 352 pins. The grade's floorplan therefore takes every signal
pin from the pin table, as the 680 ps grade's does, and a drop-in check holds
its final layout to the 680 ps grade's die, pins, pin order, macros and power
grid.

The spare stage places the grade's groups by the rules of the section above,
over the same band as the 680 ps grade's: placement puts the register unit
and the ring node at about (67, 66) and (61, 50) um. Three points find too few
free sites (the two at the west end of the tile buffer and one at the east
end of the coarse grid), which leaves 72 groups: 42 in the band, 16 of them
with a clock gate, 1,570 cells. The mapping of release 1.1's change is held
within 30 um of both units. The stage counts the gated groups over those it
places, so a point left out takes no gate from the count.

The repairs at 625 ps size one bank gate to ICGx4DC in SLVT, the spare gate's
cell in the base grade, and the benches bind their gate probe into every cell
that a bank gate uses. The grade's spare gates are therefore the LVT twin,
ICGx4DC_ASAP7_75t_L, of the same footprint and pins. A change that takes one
will clock its flops a few ps later than an SLVT gate would.

Power
~~~~~

The limit of 69.8 mW keeps the 680 ps grade's energy per tile. Sign-off's
figure holds the specification's fixed register file estimates, 35.2 mW for
the 34 macros at any clock, so only the other 31.8 mW scale with the clock:
35.2 + 31.8 x 680/625 = 69.8 mW. The workload run at 625 ps gives 68.30 mW
on release 2.1 (run 029), an estimate like the 680 ps grade's since it rests
on the register files' typical-only Liberty.
