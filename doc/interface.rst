Interface of the staircase decoder slice
========================================

The slice ``stc_slice`` has three interfaces: channel values in on ``llr_``,
hard decisions out on ``hd_``, and an APB target for control and counters.
``llr_`` and ``hd_`` run on ``clk``, APB on ``pclk``. This document gives what
you see at these ports and registers in the base revision. Section Revision
with skipped writeback gives what changes in the ECO revision. The decoding
rules are in the specification.

Ports
-----

=====================  ====  =====  =====  =============================================
port                   dir   width  clock  function
=====================  ====  =====  =====  =============================================
``clk``                in    1             core clock, 888.9 ps
``rst_n``              in    1      clk    core reset, active low
``pclk``               in    1             APB clock, 10 ns, asynchronous to ``clk``
``presetn``            in    1      pclk   APB reset, active low
``llr_valid``          in    1      clk    a beat of channel values is offered
``llr_ready``          out   1      clk    the intake takes the beat
``llr_data``           in    128    clk    32 channel values of 4 bits
``llr_last``           in    1      clk    last beat of a block
``hd_valid``           out   1      clk    a beat of hard decisions is offered
``hd_ready``           in    1      clk    the outer decoder takes the beat
``hd_data``            out   64     clk    hard decisions of one row
``hd_last``            out   1      clk    last beat of a block
``apb_psel``           in    1      pclk   APB select
``apb_penable``        in    1      pclk   APB enable
``apb_pwrite``         in    1      pclk   APB write
``apb_paddr``          in    12     pclk   byte address, bits 1 to 0 ignored
``apb_pwdata``         in    32     pclk   write data, bits 31 to 2 ignored
``apb_prdata``         out   32     pclk   read data, valid while ``apb_pready`` is 1
``apb_pready``         out   1      pclk   the access completes
``apb_pslverr``        out   1      pclk   the access failed, valid while ``apb_pready`` is 1
``scan_en``            in    1             scan shift enable, 0 in functional mode
``scan_in``            in    9             scan chain inputs
``scan_out``           out   9             scan chain outputs
=====================  ====  =====  =====  =============================================

A beat is transferred at a rising edge of ``clk`` where valid and ready are
both 1. ``llr_valid`` and ``llr_data`` must not depend on ``llr_ready``, and
``hd_valid`` never depends on ``hd_ready``. Either side may hold its signal low
for any number of cycles.

``llr_valid`` may also fall again without a transfer, and ``llr_data`` and
``llr_last`` are sampled only at a transfer. Once the first beat of a block has
been taken, ``llr_ready`` stays 1 until the last beat of that block is taken,
so it falls only between blocks. Once ``hd_valid`` is 1, it stays 1, with
``hd_data`` and ``hd_last`` unchanged, until the beat is transferred.
``hd_data`` and ``hd_last`` carry no meaning while ``hd_valid`` is 0. Only
``rst_n`` breaks these rules (section Resets).

Channel values
--------------

A block is sent as 128 beats, row by row. Beat ``2r + h`` (``r`` = 0 to 63,
``h`` = 0 or 1) carries row ``r``, columns ``32h`` to ``32h + 31``. The value
of column ``32h + n`` is at ``llr_data[4n+3:4n]``. Bit 3 is the hard decision
(1 means the bit is 1) and bits 2 to 0 are the magnitude. ``llr_last`` is 1 on
beat 127 of every block.

The intake counts beats and ends a block at its 128th beat. A beat whose
``llr_last`` does not match its count is taken as counted, so ``llr_last`` at
1 on an earlier beat does not end the block, and ``llr_last`` at 0 on beat 127
does not extend it. Such a beat sets ``STATUS.FRAME_ERR`` at the ``clk`` edge
after its transfer.

The decoder is tuned for magnitudes at scale 1.0: for a received BPSK value
``y`` (bit 0 sent as +1, bit 1 as -1) on an AWGN channel of deviation ``σ``,
the magnitude is min(7, floor(\|2y/σ²\|)) and bit 3 is 1 where ``y`` is
negative.

Blocks are numbered from 1 after each reset and after each flush. The first
block of a stream is coded against the all-zero block ``B(0)``.

Hard decisions
--------------

Each block that was received is sent once, in the order received, as 64
beats. Beat ``r`` carries the hard decisions of row ``r``, column ``c`` in
``hd_data[c]``. Bits 55 to 0 are payload, and bits 63 to 56 are the row's
parity. ``hd_last`` is 1 on beat 63.

A block leaves the window eight passes after it entered, so the first block
of a stream appears on ``hd_`` only after eight further blocks have been
received, or after a flush. Back-pressure on ``hd_`` fills the two output
buffers. An output buffer is free again once the last row of its block has
been read into the output stage, which holds up to four beats. Back-pressure
then stalls the window at the next load phase that must drain a
block. Once the intake's two block buffers are full as well, ``llr_ready``
stays 0 from the end of the block in progress. No data is ever lost or
reordered.

A drain does not wait for ``hd_ready``. The window starts a load phase that
drains a block only when an output buffer is free, so back-pressure and a
drain in the same cycle proceed independently, and ``hd_ready`` decides only
when the next such load phase may start.

Registers
---------

All registers are 32 bits wide at word addresses. ``apb_paddr`` bits 11 to 2
are decoded in full, so no register has an alias, and bits 1 to 0 select
nothing (a read of 0x003 returns ``ID``).

=======  ==============  ======  ===========  ========================================
offset   name            access  reset value  contents
=======  ==============  ======  ===========  ========================================
0x000    ``ID``          RO      0x5354_4331  constant
0x004    ``CONFIG``      RO      0x0000_2508  build parameters, constant
0x008    ``CONTROL``     WO      reads 0      commands
0x00C    ``STATUS``      RO      0x0000_0000  flush, framing and stall state
0x010    ``BLOCKS_IN``   RO      0            blocks received
0x014    ``BLOCKS_OUT``  RO      0            blocks sent on ``hd_``
0x020    ``CORR_P0``     RO      0            bits corrected by P0
0x024    ``CORR_P1``     RO      0            bits corrected by P1
0x028    ``CORR_P2``     RO      0            bits corrected by P2
0x02C    ``CORR_P3``     RO      0            bits corrected by P3
0x030    ``CORR_TOTAL``  RO      0            bits corrected by all partitions
=======  ==============  ======  ===========  ========================================

``rst_n`` sets the reset values. ``presetn`` changes no register of the map.

===========  =====  ====================  ===================================================
register     bits   field                 function
===========  =====  ====================  ===================================================
``CONFIG``   4:0    ``LIST_SIZE``         8, the number of test patterns
``CONFIG``   15:8   ``PHASE_CYCLES / 4``  37, for a phase of 148 ``clk`` cycles
``CONTROL``  0      ``FLUSH``             1 requests a flush
``CONTROL``  1      ``CLEAR_ERR``         1 clears ``STATUS.FRAME_ERR`` at the ``clk``
                                          edge after the core serves the write
``STATUS``   0      ``FLUSH_BUSY``        1 from a flush request until the window has
                                          restarted
``STATUS``   1      ``FRAME_ERR``         1 after a misplaced ``llr_last``, held until
                                          ``CLEAR_ERR`` or ``rst_n``
``STATUS``   2      ``STALL_IN``          1 while a load phase waits for a complete block
``STATUS``   3      ``STALL_OUT``         1 while a load phase waits for a free output
                                          buffer
===========  =====  ====================  ===================================================

Bits not listed read 0, and a write to ``CONTROL`` ignores them. A write with
both ``FLUSH`` and ``CLEAR_ERR`` at 1 performs both, and a write of 0 does
nothing. ``STALL_IN`` and ``STALL_OUT`` can be 1 together. With no traffic and
no flush, the window waits for a block and ``STATUS`` reads 0x0000_0004.
During a flush, ``STALL_IN`` is 1 only while a block in progress is still
arriving.

An access ends as follows.

==========================================  ===============  ==============  =================
access                                      ``apb_pslverr``  ``apb_prdata``  effect
==========================================  ===============  ==============  =================
read of a register in the map but           0                its value       none
``CONTROL``
read of ``CONTROL``                         0                0               none
read of any other address                   1                0               none
write to ``CONTROL``                        0                0               the commands set
write to any other address, including       1                0               none
the read-only registers
any access while the core is in reset       1                0               none
==========================================  ===============  ==============  =================

The core is in reset from the second rising edge of ``clk`` after ``rst_n``
falls to the second after it rises (section Resets).

Counters
~~~~~~~~

Every counter is 32 bits, counts on ``clk``, wraps from 0xFFFF_FFFF to 0, and
is cleared only by ``rst_n``. A flush does not clear it, and no APB access
changes it. A corrected bit is a hard decision flipped at a writeback that was
performed. It is counted by the partition that decoded the codeword,
including flips in the column half that a cross pair writes back to the
previous partition. The codewords that join blocks ``j - 1`` and ``j`` of a
stream are decoded by partition ``floor((j mod 8) / 2)``, which holds block
``j``.

``BLOCKS_IN`` counts a block at the ``clk`` edge after its 128th beat is
taken, whatever ``llr_last`` was. ``BLOCKS_OUT`` counts a block at the ``clk``
edge after the beat with ``hd_last`` is sent.

A counter read returns the value that the counter holds in the ``clk`` cycle
in which the core serves the request (the snapshot). A step at the edge that
ends this cycle is not included and appears in the next read, so a read while
the counter counts returns one consistent value. The four partition counters
and ``CORR_TOTAL`` step at the same edge, so in every ``clk`` cycle
``CORR_TOTAL`` equals their sum modulo 2^32. Each read is a snapshot of its
own, so you can compare the sum with ``CORR_TOTAL`` only while the counters are
at rest.

Access timing
~~~~~~~~~~~~~

Every access crosses to ``clk`` and back by a request and acknowledge
handshake. The request is launched at the first ``pclk`` edge of the access
phase, which takes ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata``. The core
serves it at the fourth ``clk`` edge after the request, or the fifth when the
request arrives within the synchronizer's setup time. The acknowledge then
passes two ``pclk`` synchronizer stages and the ``apb_pready`` register.

At the nominal clocks an access therefore has exactly four wait states (six
``pclk`` cycles with the setup phase). It never has fewer, and it can have
more once five ``clk`` periods exceed one ``pclk`` period. An access while
``rst_n`` holds the core in reset takes the same time, because the core side
of the handshake is reset by ``presetn`` alone. A request is launched only
after the previous access has completed, so accesses take effect in the order
of the bus. ``pclk`` may stop while no access is in progress.

Flush
~~~~~

Writing 1 to ``CONTROL.FLUSH`` releases the blocks still in the window
without further input. ``FLUSH_BUSY`` rises at the ``clk`` edge after the
core serves the write, so while the window holds received blocks, the next
access reads it as 1. It stays 1 until every received block has been drained
to the output buffers and the window has restarted. Up to two blocks and the
last four beats of a third may still be sent on ``hd_`` after it falls, and
back-pressure on ``hd_`` holds
the flush for as long as it lasts (with ``STALL_OUT`` at 1).

A block whose first beat is transferred at or before the edge at which
``FLUSH_BUSY`` rises is completed, decoded and sent. No further block is taken
while the flush is busy. ``llr_ready`` is 0 from the edge at which the last
beat of the block in progress is taken, or from the edge at which
``FLUSH_BUSY`` rises when no block is in progress, and it returns one ``clk``
cycle after ``FLUSH_BUSY`` falls. A flush while neither the window nor the
intake holds a received block restarts the window at the end of the phase in
progress, or one ``clk`` cycle after ``FLUSH_BUSY`` rises when the window is
waiting for a block, within 148 ``clk`` cycles.

A request reaches the window at the ``clk`` edge after the core serves it.
A flush request that reaches the window while ``FLUSH_BUSY`` is 1 has no
effect and is not queued. This includes the last ``clk`` cycle of a flush, so
a request made near the end of a flush can be lost. To flush again, you wait
until ``FLUSH_BUSY`` reads 0 and write ``FLUSH`` once more.

Events in one cycle
~~~~~~~~~~~~~~~~~~~

Where two events meet on one register or resource in the same ``clk``
cycle, the outcome is as follows. No other events share a register.

=====================================================  =====================================================
events in one ``clk`` cycle                            outcome
=====================================================  =====================================================
a counter read is served, and the counter steps         the read returns the value before the step
a write to a counter or ``STATUS``, and a step or       the write is refused with ``apb_pslverr``, and the
status change                                          register changes as if there were no write
``CLEAR_ERR`` takes effect, and a framing error is      ``FRAME_ERR`` stays 1
recorded
a flush request reaches the window, and the flush       the request is dropped, and ``FLUSH_BUSY`` falls
ends
``FLUSH_BUSY`` rises, and the first beat of a block     the block is taken in full and sent
is transferred
the core enters reset, and any other event              the reset wins, and the event is lost
a drain, and back-pressure on ``hd_``                  both proceed, and the drain does not wait
=====================================================  =====================================================

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and in any order. Each
is synchronized in its own domain, for assertion as well as for release, by
two registers.

``rst_n`` alone resets everything on ``clk``: the window, the state of both
buffers, the counters, ``STATUS``, the flush state and the partitions.
``llr_ready`` and ``hd_valid`` are 0 from the second rising edge of ``clk``
after ``rst_n`` falls (the third when ``rst_n`` falls within the
synchronizer's setup time of an edge), and a transfer counts only at an edge
where they were 1. ``hd_last`` is 0 from the edge after. ``llr_ready`` is 1
from the third rising edge of ``clk`` after ``rst_n`` rises (the fourth when
``rst_n`` rises within the synchronizer's setup time of an edge), so the first
beat is taken at the fourth at the earliest. The SRAM contents are
not cleared, a block in progress on ``llr_`` or ``hd_`` is cut short, and a
new stream starts after the release.

The SRAMs are held from the moment ``rst_n`` falls, without a clock edge, and
from power-up while ``rst_n`` is low. No SRAM is read or written, and no SRAM
clock pin rises unless ``scan_en`` is 1, until one ``clk`` edge after the
synchronized release in the top and three edges after it in the partitions.
An access that the window had started when ``rst_n`` fell is dropped, which
changes nothing that the reset does not clear anyway. This is the only
effect of ``rst_n`` that does not wait for a clock edge. No output port
changes between clock edges.

An APB access that the core serves before the reset has its normal result,
although the reset can undo the ``FLUSH`` or ``CLEAR_ERR`` that it performed.
Every access that the core serves while it is in reset ends with
``apb_pslverr`` and read data 0 and has no effect, whatever its address,
``ID`` and ``CONFIG`` included.

``presetn`` alone resets the APB registers on ``pclk`` and the core side of the
handshake. ``apb_pready`` is 0 from the second rising edge of ``pclk`` after
``presetn`` falls. An access whose acknowledge has already reached the
``pclk`` side completes at the first or second rising edge of ``pclk`` after
the fall, with its normal result. Every other access in progress is abandoned
and does not complete, so the bus master, which is reset by ``presetn`` as
well, must start it again after the release. A write whose request had reached the core is performed at
most once, so its ``FLUSH`` or ``CLEAR_ERR`` may or may not take effect. The
window, the counters, ``STATUS`` and the data ports are not affected.

Minimum lengths:

=============  ==============  =============================================================
reset          minimum low     what it must clear
=============  ==============  =============================================================
``rst_n``      5 ``clk``       two synchronizer stages, the top's registers behind them,
                               each partition's boundary reset register and one edge of
                               reset for every register behind it, with an edge to spare
``presetn``    4 ``pclk``      two synchronizer stages and the APB registers on ``pclk``, so
                               that the request register is clear before the core side
                               samples it again, and one cycle for a late first sample
=============  ==============  =============================================================

When both resets are asserted together, each must meet its own length. Both
clocks must run while a reset is asserted. After each reset is released, the
first access or transfer may start on the next cycle of its clock.

Scan
----

``scan_en`` must be 0 in functional operation. While it is 1, every clock
gate is open, each register takes its scan input, and the register files of
the window do not read. The functional outputs then carry no meaning, and
the registers and SRAMs hold shift data afterwards, so you must apply both
resets before the next stream. Chains 0 to 7 run on ``clk`` through P0 to P3
and the top's ``clk`` registers, and chain 8 holds the ``pclk`` registers.
Sign-off times the shift with both clocks at 10 ns.

The chains are stitched after synthesis. In the RTL, ``scan_out`` reads 0
whatever ``scan_in`` carries, so you can shift the chains only on a netlist
after scan insertion.

Revision with skipped writeback
-------------------------------

In the ECO revision a codeword is not written back when its hard decisions as
read have syndrome 0, even parity and a smallest magnitude of 5 or more
(specification, section Revision with skipped writeback). Its values stay as
they were, and it adds no flips to the counter of its partition or to
``CORR_TOTAL``.

The ports, the register map, the reset values and the timing are the same as
in the base revision, and ``ID`` and ``CONFIG`` read the same values, so no
register tells the revisions apart. ``BLOCKS_IN``, ``BLOCKS_OUT``, framing,
flush and stalls behave as in the base revision.

A skipped codeword flips no bit in the base revision either, because its best
pattern is the empty one. The revisions differ because the base revision
rewrites that codeword's magnitudes, which later codewords through the same
positions read. ``hd_data`` and the corrected-bit counters can therefore
differ in either direction. In the stream cases generated from the reference
model, ``CORR_TOTAL`` is 2,003 against 2,013 for the workload case and 2,833
against 2,770 for the heavy case (Test cases, section Stream cases). The
bench takes the expectations of the ECO revision with ``+revision=eco``. These
figures come from the model.
