hamartia-fbc interface
======================

hamartia-fbc sits between one render backend on its west edge and the L2
write port on its east edge. Pixel tiles come in on core_clk, compressed
tiles leave on core_clk, and the register ring on the south edge runs on its
own clock, ring_clk. This page gives everything that can be seen at the ports
and in the registers, and what happens where two requests meet. The coding
itself is defined in the specification.

Ports
-----

=================  ===  =====  ========  ==========================================
port               dir  width  clock     function
=================  ===  =====  ========  ==========================================
core_clk           in   1                core clock, 680 ps (625 ps in fbc_1600)
core_rst_n         in   1      async     core reset, active low
pix_valid          in   1      core_clk  a beat is offered
pix_ready          out  1      core_clk  the block takes the beat
pix_data           in   128    core_clk  one quad of pixels
pix_tag            in   24     core_clk  tile tag, sampled with the first beat
pix_last           in   1      core_clk  last beat of a tile
cmp_valid          out  1      core_clk  an output beat is offered
cmp_ready          in   1      core_clk  the L2 takes the beat
cmp_data           out  128    core_clk  one word of a compressed tile
cmp_tag            out  24     core_clk  the tile's tag, on every beat
ring_clk           in   1                register ring clock, 5 ns
ring_rst_n         in   1      async     ring reset, active low
ring_in_data       in   8      ring_clk  ring byte from the previous node
ring_in_frame      in   1      ring_clk  high for every byte of a packet
ring_out_data      out  8      ring_clk  ring byte to the next node
ring_out_frame     out  1      ring_clk  high for every byte of a packet
scan_en            in   1      static    0 in functional mode, 1 in scan shift
scan_in            in   9      see Scan  chain inputs
scan_out           out  9      see Scan  chain outputs
=================  ===  =====  ========  ==========================================

A transfer on either core_clk port takes place at a rising edge of core_clk at
which valid and ready are both high. Every output is driven from a register,
and pix_ready, cmp_valid and ring_out_frame are also gated by their domain's
reset, so they fall as soon as the reset is asserted, between clock edges.

Pixel input
-----------

A beat holds one quad. Bits 31:0 are the top left pixel, 63:32 the top right,
95:64 the bottom left and 127:96 the bottom right. Each pixel holds R in bits
7:0, G in 15:8, B in 23:16 and A in 31:24. A tile is 64 beats, in the order
given in the specification (eight blocks of eight quads). pix_tag is taken
with the first beat of a tile and ignored on the others. pix_last must be high
on beat 63 and low on every other beat.

pix_ready is high at the start of a tile when the block is enabled, holds its
configuration copy (see `Enable and configuration`_) and has a free tile
slot. Once the first beat of a tile has been taken, pix_ready stays high until
the last beat, unless core_rst_n is asserted. A new tile can start on the clock
after the last beat of the previous one.

The input checks pix_last on every beat, counting beats from the first beat
after a reset or after the end of the previous tile:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - pix_last high on beat 63
     - The tile is kept, and TILES_IN counts it.
   * - pix_last high on an earlier beat
     - The tile is discarded and its slot freed. The beat with pix_last ends
       it, and the next beat starts a new tile.
   * - pix_last low on beat 63
     - The tile is discarded and its slot freed. The following beats are
       taken and dropped up to and including the next one with pix_last high,
       and the beat after that starts a new tile.

A discarded tile counts once in PIX_LAST_ERRORS (in release 1.3.1 only below
0xFFFFFFFF) and sets STATUS.PIX_LAST_ERROR.
It produces no output and no step count. While beats are being dropped,
pix_ready is high whatever the configuration and the slots. This also
realigns the input after a core reset in the middle of a tile: the rest of
the interrupted tile ends with an early pix_last and is discarded.

Compressed output
-----------------

Tiles leave in the order in which they arrived, as 32 beats each. Beat ``w``
carries bits ``128w + 127`` to ``128w`` of the compressed tile, bit 0 in
cmp_data[0]. cmp_tag carries the tile's pix_tag on all 32 beats. The words
after the end of the tile's code are zero. Once cmp_valid is high, cmp_valid,
cmp_data and cmp_tag hold until the beat is taken, unless core_rst_n is
asserted. cmp_valid may be low between the beats of a tile. There is no other
framing, so beat 32 of the output stream is beat 0 of the next tile.

The latency of a tile is counted from the rising edge that takes its last
input beat to the rising edge at which its first output beat is first offered
(cmp_valid high). With both buffers empty, enable set and cmp_ready high, it
is at most 26 clocks. The measured figure is in the specification.

A sustained stream with cmp_ready high runs at 80 clocks a tile. Back-pressure
on cmp_ready fills the four-tile output buffer and then the 16 tile slots,
after which pix_ready stays low at the next tile start. No data is ever lost
or reordered by back-pressure on either port.

Register ring
-------------

Bytes move on the rising edge of ring_clk. A packet is a run of bytes with
ring_in_frame high, and at least one byte with the frame low separates two
packets. A packet starts only on a rising frame, at a byte with the frame
high after one with the frame low. A packet has seven bytes:

====  ========  ========================================================
byte  name      contents
====  ========  ========================================================
B0    hop       hop count
B1    command   bit 7: 1 write, 0 read; bits 6:0 register address
B2    data 0    register bits 7:0
B3    data 1    register bits 15:8
B4    data 2    register bits 23:16
B5    data 3    register bits 31:24
B6    status    0 from the sender, the status code on return
====  ========  ========================================================

Every node passes every byte on with a fixed delay of five ring_clk cycles: a
byte that the node samples at one rising edge is sampled by the next node
five edges later. ring_out_data is zero whenever ring_out_frame is low, from
the first ring_clk edge after a ring reset is asserted.

Every node decrements B0 by one (modulo 256). A node takes the packet if B0
arrives as zero. It then answers in line. For a read it replaces B2 to B5 with
the register's value, and for a write it leaves them as they are. It replaces
B6 with the status code. A node that does not take the packet leaves B1 to B6
as they are. Because the taking node decrements the count too, the packet
leaves it with a count of 255 and no node further on takes it. A packet sent
with ``B0 = h`` is taken by the node ``h + 1`` places downstream of the sender.

For example, to set ENABLE in CONTROL of the second node downstream, the
sender puts out 01 80 01 00 00 00 00. The first node passes on
00 80 01 00 00 00 00. The second takes it, writes CONTROL when B6 arrives and
passes on FF 80 01 00 00 00 01.

A write takes effect when B6 arrives with the frame still high. A packet whose
frame falls before B6 has no effect. A node passes on the bytes that came,
each handled as in a whole packet (B0 is decremented, and B2 to B5 of a read
that the node takes are replaced). Bytes after B6 in a longer frame are
passed on unchanged and ignored.

Status codes:

=====  ===========  =========================================================
code   name         meaning
=====  ===========  =========================================================
0x00   none         no node took the packet (the sender's value)
0x01   ok           read or write done; in release 1.1 also a write to STATUS
0x02   core reset   a core register was accessed while the core was in reset
                    or before its answer came back, or a clear met the
                    previous clear's handshake still open; read data is zero
                    and a write is dropped
0x03   locked       a step table write while locked (see below), dropped and
                    counted in LOCKED_WRITES (in release 1.3.1 only below
                    0xFFFFFFFF)
0x04   read only    a write to a read-only register, dropped (in release 1.1
                    not STATUS, see `Clearing PIX_LAST_ERROR`_)
0x05   no register  no register at this address; read data is zero
=====  ===========  =========================================================

Registers
---------

All registers are 32 bits. Bits not listed read zero and ignore writes.
Ring registers live on ring_clk and survive a core reset. Core registers live
on core_clk and are read through a crossing that the fixed node delay covers.
With NUM_STEPS = 6 the step table entries STEP[0] to STEP[4] are at 0x01 to
0x05 and the constant entry at 0x06.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 8 52

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x00
     - CONTROL
     - ring
     - RW
     - bit 0 ENABLE, reset 0
   * - 0x01 + i, i < NUM_STEPS - 1
     - STEP[i]
     - ring
     - RW
     - bits 7:0 scale, 10:8 k luma, 14:12 k alpha, 18:16 k chroma; reset to
       the specification's defaults
   * - 0x01 + NUM_STEPS - 1
     - STEP[last]
     - none
     - RO
     - the constant coarsest entry, 0x00000001. A write answers 0x04,
       locked or not, and is not counted in LOCKED_WRITES.
   * - 0x08
     - LOCKED
     - ring
     - RO
     - LOCKED_WRITES, dropped step table writes. Release 1.3.1: stops at
       0xFFFFFFFF
   * - 0x10
     - STATUS
     - core
     - RO; bit 2 W1C in release 1.1
     - bit 0 IDLE, bit 1 ACTIVE, bit 2 PIX_LAST_ERROR (sticky). Release 1.1:
       a write with data bit 2 set clears PIX_LAST_ERROR
   * - 0x11
     - TILES_IN
     - core
     - RO
     - tiles taken without error
   * - 0x12
     - TILES_OUT
     - core
     - RO
     - tiles whose beat 31 was taken
   * - 0x13
     - IN_STALLS
     - core
     - RO
     - clocks with pix_valid high and pix_ready low
   * - 0x14
     - OUT_STALLS
     - core
     - RO
     - clocks with cmp_valid high and cmp_ready low
   * - 0x15
     - PIX_ERRORS
     - core
     - RO
     - PIX_LAST_ERRORS, discarded tiles. Release 1.3.1: stops at 0xFFFFFFFF
   * - 0x18 + i, i < NUM_STEPS
     - STEP_COUNT[i]
     - core
     - RO
     - tiles coded at step i

Counters are 32 bits and count up from zero after their domain's reset. Up to
release 1.3 every counter wraps at 2^32. In release 1.3.1 PIX_ERRORS and
LOCKED_WRITES stop at 0xFFFFFFFF instead (see `Error counter saturation`_),
and the other counters still wrap. Reading never changes a register.

A snapshot of a core register includes an event when it is taken three core
clocks or more after the event's edge (two for IN_STALLS and OUT_STALLS). The
event is the edge that takes a tile's last beat for TILES_IN, the edge at
which beat 31 is taken for TILES_OUT, the stalled edge for IN_STALLS and
OUT_STALLS, the edge that takes a beat with an early pix_last, or beat 63
without one, for PIX_ERRORS and STATUS.PIX_LAST_ERROR, and the step decision
(T+13 in the specification's latency table) for STEP_COUNT[i].

STATUS.IDLE is high when the core holds no tile and no configuration copy
(ACTIVE low). IDLE falls one core clock after ACTIVE rises, so a snapshot taken
as the core takes its copy can read both high. STATUS.ACTIVE is high while the core holds its copy of the step
table. A tile's output buffer entry is freed when its beat 31 enters the port
register, so IDLE can rise, ACTIVE fall and the step table unlock while that
beat still waits for cmp_ready. Software that must not cut a tile with a core
reset waits until TILES_OUT equals TILES_IN.

A core register is read as a snapshot. The node sends the read request into
core_clk as it samples B2. The core copies the addressed register about three
core clocks later, before the node samples B3, and the acknowledge returns
through two ring_clk stages in time for B2 to leave with the value. This needs
about three core_clk cycles within one ring_clk cycle, which the 680 ps period
gives with room, and the 625 ps grade with more. With core_clk stopped or in reset the answer is 0x02 with zero
data.

Clearing PIX_LAST_ERROR
-----------------------

This is release 1.1 behaviour, with the handshake of releases 1.4 and 2.1. In
release 1.0 STATUS is read only, a write to it answers 0x04, and only a core
reset clears PIX_LAST_ERROR.

In release 1.1 a ring write to STATUS with data bit 2 set clears
PIX_LAST_ERROR. Bits 0 and 1 and the other data bits are ignored, PIX_ERRORS
still counts every discarded tile, and every other register is unchanged.
The write answers 0x01 in B6 as it commits, whether or not the bit was set,
so the clear is posted: the node does not wait for the core. The write
answers 0x02 and is dropped if, at the commit edge, the ring side sees the
core in reset or the previous clear's handshake is still open (below).

The write commits at the ring_clk edge after the one that samples B6 from
ring_in_data, and the times below count from that edge. The ring side sets a
clear request at the commit and holds it until the core's acknowledge comes
back through a two-stage synchronizer, until it sees the core in reset, or
until a ring reset. The core takes the request through a two-stage
synchronizer and clears the bit on its rising edge, at the third or fourth
core_clk edge after the commit, so a clear that answers 0x01 removes every
error that came before its commit and none that comes more than four core
clocks after it. With core_clk stopped at the commit these are the third or
fourth edge after it runs again.
The acknowledge falls once the core sees the request fall, and the handshake
is closed when the ring side sees it low again, five to seven ring clocks
after the commit with both clocks running. That is before the next packet can
commit a write, so with both clocks running every clear answers 0x01. A read
of STATUS in the next packet takes its snapshot three ring clocks (about 22
core clocks) after the commit, so it sees the bit cleared unless a new error
has come since.

A stopped core_clk can hold the handshake open. A clear that commits while it
is open answers 0x02 and is dropped, because the ring side can't tell whether
the core has already taken the previous request, so the new clear could not
be merged into it safely. The previous clear still acts when core_clk runs,
and a clear written once the handshake has closed answers 0x01. A core reset
clears the bit itself, and the ring side withdraws the request when it sees
the reset, so with both clocks running a core reset does not hold the
handshake open past the next packet either.

For example, after a tile with an early pix_last a read of STATUS returns
0x00000006 (ACTIVE and PIX_LAST_ERROR). The sender then writes 0x00000004 to
STATUS, gets status 0x01 back, and the next read returns 0x00000002 while
PIX_ERRORS keeps its count.

Error counter saturation
------------------------

This is release 1.3.1 behaviour. Up to release 1.3, PIX_ERRORS and
LOCKED_WRITES wrap at 2^32 like every other counter.

A tile can end with pix_last high on its first beat, so a backend that sends
malformed tiles can raise PIX_ERRORS on every core clock. The count then wraps
every 2^32 core clocks, about 2.9 s at 680 ps (2.7 s at 625 ps), and a driver that polls less
often than that reads a small count after a flood of errors. In release 1.3.1
the two error counters therefore stop at 0xFFFFFFFF and stay there until a
reset of their own domain. Only the count stops. Every other effect of the
event is as in release 1.3.

The traffic counters (TILES_IN, TILES_OUT, IN_STALLS, OUT_STALLS and every
STEP_COUNT[i]) keep wrapping, because software takes the difference of two
reads modulo 2^32. The cases are listed under `Requests that meet`_.

Enable and configuration
------------------------

CONTROL.ENABLE can be written at any time. The core follows it through a
two-stage synchronizer. When the synchronized ENABLE is high, ACTIVE is low
and the core holds no complete or partial tile, the core copies STEP[0] to
STEP[NUM_STEPS - 2] into its own registers and sets ACTIVE. New tiles start
only while ACTIVE and the synchronized ENABLE are both high, and only once the
copy is at least four core clocks old. A ring reset that lands while the copy
is taken clears ENABLE too, and the synchronized ENABLE falls within those four
clocks, so no tile ever starts with a copy that mixes old and default entries.

When the synchronized ENABLE falls, no new tile starts: from the next core
clock pix_ready is low at every tile start. A tile whose first beat has been
taken by then is completed, and the tiles already taken are coded with the
copy and sent. When the core holds no tile and its output buffer is empty,
ACTIVE falls. If ENABLE rises again before that, the core still drains first,
then takes a fresh copy, and only then raises pix_ready. A tile is therefore
always coded with the table that was in force when the core was last enabled
from idle.

A write to STEP[i] is locked, and dropped with status 0x03, while
CONTROL.ENABLE is set or while the core is not idle as seen through its
synchronizer. A core in reset counts as idle.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The registers behind them reset on
the clock, so a reset must last long enough for the clock edges that clear
them, with both clocks running:

==========  ==========================  ==============================================
reset       minimum low time            effect
==========  ==========================  ==============================================
core_rst_n  16 core_clk cycles          pix_ready and cmp_valid fall at once. Every
            (17 in fbc_1600)            tile in flight, the slots, the output buffer,
                                        the core counters, STATUS and ACTIVE are
                                        cleared. The configuration, CONTROL and the
                                        ring node are kept. Ring accesses to core
                                        registers answer 0x02. A tile cut by the
                                        reset never resumes. The L2 write port must
                                        be reset with core_rst_n, or drop a partly
                                        received tile when core_rst_n is asserted.
ring_rst_n  8 ring_clk cycles           ring_out_frame falls at once. The ring node,
                                        CONTROL, the step table (to its defaults) and
                                        LOCKED_WRITES are cleared. The core sees
                                        ENABLE fall and finishes the tiles it holds
                                        with its copy.
both        both of the above           the block is empty and disabled
==========  ==========================  ==============================================

The minimum lengths cover the release synchronizer, the clock gates, which are
held open during reset so that the gated registers see it, and the handshake
flags on the reset side of each crossing. The core reset's minimum also spans
more than two ring_clk periods (10.9 ns at 680 ps, 10.6 ns in fbc_1600), so
the ring side always sees a core reset.

A ring node that leaves reset in the middle of a packet ignores the rest of
it and passes it on with the frame low, because its frame history resets high
and a packet must start on a rising frame. A core that leaves reset takes
beats again once it has been enabled, and a tile that was interrupted by the
reset is realigned at its pix_last as described under `Pixel input`_.

After scan shift the state is arbitrary, and both resets must be applied
before functional use.

Requests that meet
------------------

Each row is a case where two requests can reach one register, one address or
one resource in the same clock or the same short window.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - ring write and a core snapshot
     - A node handles one access at a time, because packets are at least
       eight bytes apart and the snapshot of a read is taken within the
       packet. A later write therefore never changes the register that a
       pending snapshot reads. A count that lands in the same core clock as
       the snapshot is read as it was before that count, and shows in the next
       read.
   * - step table write and the core's copy
     - They never meet. The copy is taken only while the synchronized ENABLE
       is high, and every step write is locked from the write of ENABLE until
       the core is seen idle again. A ring reset during the copy is covered by
       the four-clock age of the copy (see `Enable and configuration`_).
   * - ENABLE falling against a tile in flight
     - A tile whose first beat has been taken is completed, coded with the
       copy and sent. Between the write of ENABLE and the fall of pix_ready
       the order is free, so a tile offered in those clocks may still be
       taken, and is then coded and sent like the others.
   * - ENABLE rising against a tile offered
     - The order is free. The tile waits with pix_ready low until the copy is
       four core clocks old. If the core is still draining, it drains first.
   * - ring access to a core register during core reset
     - Status 0x02. Read data is zero and a write is dropped.
   * - core reset during a ring read of a core register
     - Status 0x02 and zero data when the ring side sees the reset before B2
       leaves the node. A reset that it sees later leaves the answer as it
       is, a snapshot taken before the reset.
   * - tile buffer read and write of one bank in one clock
     - The input writes the slot it fills while the coder reads a slot that is
       complete. Each port of a register file takes the clock through its own
       gate, which opens only in a clock where that port is used. A write
       clocks the bank's luma and alpha macros together, or its two chroma
       macros, through one write gate, and a read clocks only the macros of the
       kind being read, through their read gate. The two slots always differ,
       so the addresses do, and the write and the read both take effect in that
       clock. The bank's other macros get no edge on their idle read ports and
       keep their last read word, which the select flags mask. A read and a
       write of one address would return X in the macro model, and assertions
       in the tile buffer check that the design never makes one.
   * - output buffer read and write of one word
     - A word is read from the output register files only once it has been
       written. If the port wants the word that the packer writes in the same
       clock, it takes it from the write data directly, and the output
       macros' read gate stays shut in that clock. The zero words after the
       end of a tile's code are sent without a read.
   * - output buffer full with a tile waiting
     - The coder does not start the tile, which stays in its slot. When beat
       31 of the oldest buffered tile enters the port register its entry is
       freed, and the coder starts the waiting tile in the next clocks.
       Meanwhile the input keeps filling slots, and pix_ready stays low at
       the next tile start once all 16 are held.
   * - back-pressure on cmp_ready
     - The output holds, the buffers fill, and the input stops at a tile
       start.
   * - pix_valid low within a tile
     - The tile waits, with no time limit.
   * - ring reset during a packet
     - ring_out_frame falls at once, so the next node sees the packet cut
       short and takes no write from it. A write whose B6 had not arrived is
       dropped, and the ring registers are cleared anyway. After the release
       the node passes the rest of the packet on with the frame low.
   * - ring reset while the core is busy
     - The core sees ENABLE fall and drains with its copy.
   * - STATUS write with data bit 2 set, core running (release 1.1)
     - Status 0x01. PIX_LAST_ERROR is cleared in the core within four core
       clocks of the commit, and a read of STATUS in any later packet sees
       it cleared unless a new error came after the clear.
   * - STATUS write with data bit 2 set, core_clk stopped (releases 1.4 and
       2.1)
     - Status 0x01 if the previous clear's handshake has closed. The core
       clears the bit within four core clocks of core_clk running again,
       before it can take a new error, so the clear removes only errors from
       before its commit. With the handshake still open, status 0x02 and the
       write is dropped.
   * - STATUS write with data bit 2 clear (release 1.1)
     - Status 0x01, and nothing changes.
   * - STATUS write while the ring side sees the core in reset (release 1.1)
     - Status 0x02 and the write is dropped. The ring side learns of a core
       reset, and of its end, 10 to 15 ns late, so a write just after the end
       of a core reset can still answer 0x02 while the core runs and may
       already have set the bit again. It is dropped all the same, and the
       sender must write again.
   * - new pix_last error in the same core clock as a clear (release 1.1)
     - The error wins. The bit stays set, and PIX_ERRORS counts the tile, so
       no error is lost. An error in any later clock sets the bit again.
   * - second clear while the first is still crossing (releases 1.4 and 2.1)
     - With both clocks running the first clear's handshake closes before the
       next packet commits, so both answer 0x01 and the bit ends cleared. If
       a stopped core_clk holds it open, the second answers 0x02 and is
       dropped, and the first still clears the bit when core_clk runs. A
       clear that answers 0x01 is never lost.
   * - ring reset against a clear (release 1.1)
     - A ring reset never clears the bit by itself. It returns the request to
       none, and no reset can make a request. A clear whose B6 arrives at or
       after the first ring_clk edge at which the node is in reset is dropped.
       A clear committed at an earlier edge takes effect if core_clk runs:
       the request stays high at least until the next ring_clk edge, 5 ns,
       which the core samples about seven times. With core_clk stopped the
       reset withdraws a request that the core has not taken.
   * - core reset against a clear (releases 1.4 and 2.1)
     - The bit is 0 after the reset. The ring side withdraws a pending request
       when it sees the reset, and the acknowledge falls in the reset. A
       request that the ring side has not yet withdrawn when the reset ends
       is taken within the first three core clocks after it. The earliest new
       error can set the bit 11 core clocks after the reset ends, so such a
       clear never removes an error that came after the reset. A clear after
       the reset answers 0x01 once the ring side no longer sees it.
   * - discarded tile with PIX_ERRORS at 0xFFFFFFFE (release 1.3.1)
     - PIX_ERRORS becomes 0xFFFFFFFF.
   * - discarded tile with PIX_ERRORS at 0xFFFFFFFF (release 1.3.1)
     - PIX_ERRORS stays at 0xFFFFFFFF. STATUS.PIX_LAST_ERROR is set and the
       tile is discarded, as in release 1.3.
   * - locked step table write with LOCKED_WRITES at 0xFFFFFFFF (release
       1.3.1)
     - Status 0x03 and the write is dropped, as in release 1.3. LOCKED_WRITES
       stays at 0xFFFFFFFF.
   * - reset against a saturated error counter (release 1.3.1)
     - A reset of the counter's own domain clears it to 0 as before (core reset
       for PIX_ERRORS, ring reset for LOCKED_WRITES). A reset of the other
       domain leaves it at 0xFFFFFFFF.
   * - error counter event in the same clock as its domain's reset (release
       1.3.1)
     - The reset wins and the counter is 0, as in release 1.3.
   * - STATUS write that clears PIX_LAST_ERROR, PIX_ERRORS saturated (release
       1.3.1)
     - PIX_ERRORS is not changed. The clear of release 1.1 never changes
       PIX_ERRORS, whether it has saturated or not.
   * - read of a saturated error counter (release 1.3.1)
     - 0xFFFFFFFF, returned through the same path as any other value (the
       snapshot for PIX_ERRORS).
   * - traffic counter at 0xFFFFFFFF and one more event (release 1.3.1)
     - The counter wraps to 0, as in release 1.3.

Scan
----

Every register except the reset synchronizers' is a scan register. There are
nine chains: chains 0 to 7 on core_clk, of about equal length, and chain 8 on
ring_clk. scan_in[i] and scan_out[i] are the ends of chain i. In scan shift
(scan_en high, both clocks at 10 ns) the chains shift by one on each rising
edge. The scan registers have only an inverted output, so every register
inverts the value that it passes on. scan_en also holds every clock gate open,
those of the register files included, so the register files take every shift
edge with whatever enables the chains give, and their contents are arbitrary
after shift. In functional mode scan_en must be low, and scan_in is ignored.
The chain order is written by the layout flow into build/fbc/scan_chains.txt,
and comes with the hand-off views.
