Interface of the staircase decoder slice
========================================

The slice ``stc_slice`` has three interfaces: channel values in on ``llr_``,
hard decisions out on ``hd_``, and an APB target for control and counters.
``llr_`` and ``hd_`` run on ``clk``, APB on ``pclk``. This document gives what
you see at these ports and registers. The decoding rules are in the
specification.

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
``apb_pwdata``         in    32     pclk   write data
``apb_prdata``         out   32     pclk   read data, valid with ``apb_pready``
``apb_pready``         out   1      pclk   the access completes
``apb_pslverr``        out   1      pclk   the access failed, valid with ``apb_pready``
``scan_en``            in    1             scan shift enable, 0 in functional mode
``scan_in``            in    9             scan chain inputs
``scan_out``           out   9             scan chain outputs
=====================  ====  =====  =====  =============================================

A beat is transferred at a rising edge of ``clk`` where valid and ready are
both 1. ``llr_valid`` and ``llr_data`` must not depend on ``llr_ready``, and
``hd_valid`` never depends on ``hd_ready``. Either side may hold its signal low
for any number of cycles.

Channel values
--------------

A block is sent as 128 beats, row by row. Beat ``2r + h`` (``r`` = 0 to 63,
``h`` = 0 or 1) carries row ``r``, columns ``32h`` to ``32h + 31``. The value
of column ``32h + n`` is at ``llr_data[4n+3:4n]``: bit 3 is the hard decision
(1 means the bit is 1) and bits 2 to 0 are the magnitude. ``llr_last`` is 1 on
beat 127 of every block. The intake counts beats. A beat whose ``llr_last``
does not match its count is taken as counted and sets ``STATUS.FRAME_ERR``.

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
buffers and then stalls the window, and with it ``llr_ready``. No data is ever
lost or reordered.

Registers
---------

All registers are 32 bits at word addresses.

=======  ==============  ======  ==========================================================
offset   name            access  contents
=======  ==============  ======  ==========================================================
0x000    ``ID``          RO      0x5354_4331
0x004    ``CONFIG``      RO      bits 4 to 0: ``LIST_SIZE``; bits 15 to 8: ``PHASE_CYCLES / 4``
0x008    ``CONTROL``     WO      bit 0 ``FLUSH``: 1 requests a flush; bit 1 ``CLEAR_ERR``:
                                 1 clears ``STATUS.FRAME_ERR``. Reads return 0.
0x00C    ``STATUS``      RO      bit 0 ``FLUSH_BUSY``; bit 1 ``FRAME_ERR`` (sticky);
                                 bit 2 ``STALL_IN`` (window waits for a block);
                                 bit 3 ``STALL_OUT`` (window waits for an output buffer)
0x010    ``BLOCKS_IN``   RO      blocks received
0x014    ``BLOCKS_OUT``  RO      blocks sent on ``hd_``
0x020    ``CORR_P0``     RO      bits corrected by P0
0x024    ``CORR_P1``     RO      bits corrected by P1
0x028    ``CORR_P2``     RO      bits corrected by P2
0x02C    ``CORR_P3``     RO      bits corrected by P3
0x030    ``CORR_TOTAL``  RO      bits corrected by all partitions
=======  ==============  ======  ==========================================================

A read of an address not listed returns 0 and ends with ``apb_pslverr``. A
write to any address other than ``CONTROL`` has no effect and ends with
``apb_pslverr``.

Counters
~~~~~~~~

Every counter is 32 bits, counts on ``clk``, wraps from 0xFFFF_FFFF to 0, and
is cleared only by ``rst_n``. A corrected bit is a hard decision flipped at a
writeback that was performed. It is counted by the partition that decoded the
codeword, including flips in the column half that a cross pair writes back to
the previous partition. ``BLOCKS_IN`` counts a block when its last beat is
taken, and ``BLOCKS_OUT`` when its last beat is sent.

A counter read returns the value in the ``clk`` cycle in which the request
reaches the core (the snapshot), so a read while the counter counts returns
one consistent value, and ``CORR_TOTAL`` equals the sum of the four
partition counters modulo 2^32 at the same snapshot.

Access timing
~~~~~~~~~~~~~

Every access crosses to ``clk`` and back by a request and acknowledge
handshake, so ``apb_pready`` is low for a few ``pclk`` cycles in the access
phase. Accesses are served one at a time in the order of the bus.

Flush
~~~~~

Writing 1 to ``CONTROL.FLUSH`` releases the blocks still in the window
without further input. ``STATUS.FLUSH_BUSY`` reads 1 from the write until
every received block has been sent to the output buffers and the window has
restarted. A block that the intake has started when the flush reaches the
core is completed and sent. No new block is accepted while the flush is busy:
``llr_ready`` is 0 from the end of that block until the flush ends. A second
flush request while one is busy has no further effect. A flush while the
window holds no received block only restarts it.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and in any order. Each
is synchronized in its own domain, for assertion as well as for release, by
two registers.

``rst_n`` alone resets everything on ``clk``: the window, both buffers, the
counters, the flush state and the partitions. ``llr_ready`` and ``hd_valid``
are 0 from the second rising edge of ``clk`` after ``rst_n`` falls (the
third when ``rst_n`` falls within the synchronizer's setup time of an edge),
and a transfer counts only at an edge where they were 1. ``hd_last`` is 0 from
the same edge. The SRAM contents are not
cleared, and a new stream starts after the release. An APB access in progress
completes: if it reached the core before the reset, with its normal result,
and otherwise with ``apb_pslverr`` and read data 0.

``presetn`` alone resets the APB registers on ``pclk`` and the core side of the
handshake. An access in progress is abandoned, and a write whose request had
reached the core is performed at most once. The window, the counters and the
data ports are not affected.

Minimum lengths:

=============  ==============  =============================================================
reset          minimum low     what it must clear
=============  ==============  =============================================================
``rst_n``      5 ``clk``       two synchronizer stages, the top's partition reset register,
                               each partition's boundary reset register, one edge of reset
                               for every register behind them
``presetn``    4 ``pclk``      two synchronizer stages on ``pclk`` and two on ``clk`` for the
                               core side of the handshake
=============  ==============  =============================================================

Both clocks must run while a reset is asserted. After each reset is released,
the first access or transfer may start on the next cycle of its clock.
