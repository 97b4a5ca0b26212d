Staircase decoder slice
=======================

The slice is the soft-decision inner decoder of a staircase code in a 1.6T
coherent DSP, which holds 128 of them. It takes 4-bit channel values from the
demapper, decodes them in a sliding window of eight blocks that four identical
partitions share, and sends hard decisions to the outer decoder. It is built in
ASAP7 for 1.125 GHz (888.9 ps) at the slow corner (SS, 0.63 V, 100 C).

This document is the specification. What is seen at the ports and registers is
given in the interface description, and the reference model in ``model/``
follows this document bit for bit.

Code
----

A block ``B(j)`` is 64 by 64 bits. Row ``r`` of the matrix
``[B(j-1)^T B(j)]`` is a codeword of the extended Hamming (128,120) code, the
codeword ``(j, r)``. Its positions are numbered as follows.

=============  =========================================  ===========
positions      contents                                    name
=============  =========================================  ===========
0 to 63        column ``r`` of ``B(j-1)``, rows 0 to 63    column half
64 to 127      row ``r`` of ``B(j)``, columns 0 to 63      row half
=============  =========================================  ===========

Columns 56 to 63 of every block are parity, so positions 120 to 127 of every
codeword are its parity and a block carries 64 x 56 = 3,584 payload bits
(rate 7/8).

Parity-check matrix
~~~~~~~~~~~~~~~~~~~

Each position ``i`` has a 7-bit column ``col(i)``:

* ``col(i)`` for ``i`` in 0 to 119 is the ``i``-th value, counted from 0 in
  increasing order, of the 7-bit values that are neither zero nor a power of
  two (3, 5, 6, 7, 9, ...).
* ``col(120 + k) = 2^k`` for ``k`` in 0 to 6.
* ``col(127) = 0``. Position 127 is the overall parity.

The syndrome of a word ``y`` is the XOR of ``col(i)`` over the positions where
``y`` is 1, and its parity is the XOR of all 128 bits. A codeword has syndrome
0 and even parity. The inverse map ``pos(s)`` of a non-zero syndrome is
``120 + k`` when ``s = 2^k``, and ``s - 2 - floor(log2(s))`` otherwise.

Encoding
~~~~~~~~

The encoder starts from the all-zero block ``B(0)``, which is never sent. For
``j >= 1`` and each row ``r``, positions 0 to 119 of codeword ``(j, r)`` are
column ``r`` of ``B(j-1)`` and columns 0 to 55 of row ``r`` of ``B(j)``. The
parity bit at position ``120 + k`` is the XOR of the information bits whose
column has bit ``k`` set, and position 127 makes the parity of the whole
codeword even.

Soft values
-----------

Every position of a block in the window holds a 4-bit soft value
``{sign, magnitude}``. Bit 3 is the hard decision (1 means the bit is 1) and
bits 2 to 0 are the magnitude, 0 to 7. The signed value is ``x = +m`` when the
sign is 0 and ``x = -m`` when it is 1. Channel values arrive in this format
from the demapper, and every writeback replaces them.

Decoding a codeword
-------------------

The decoder is a Chase decoder with ``LIST_SIZE`` test patterns on
``p = log2(LIST_SIZE)`` least reliable positions. ``LIST_SIZE`` is 4, 8 or 16.
For a codeword with values ``(h_i, m_i)``, ``i`` = 0 to 127:

1. ``S`` is the syndrome and ``P`` the parity of the hard decisions ``h``.
2. The least reliable positions ``LRP_0`` to ``LRP_(p-1)`` are the first ``p``
   positions in increasing order of ``(m_i, i)``. Equal magnitudes are taken in
   order of position.
3. For each pattern ``t`` from 0 to ``LIST_SIZE - 1``, ``F_t`` is the set of
   ``LRP_b`` for which bit ``b`` of ``t`` is 1. ``S_t`` is ``S`` XOR the
   columns of ``F_t``, and ``P_t`` is ``P`` XOR the size of ``F_t`` modulo 2.
4. The correction ``E_t`` of the pattern is indexed by its syndrome:

   ===========  ========  ====================
   ``S_t``      ``P_t``   ``E_t``
   ===========  ========  ====================
   0            0         empty
   0            1         {127}
   not 0        1         {``pos(S_t)``}
   not 0        0         pattern is invalid
   ===========  ========  ====================

   A pattern whose correction falls on one of its own flipped positions
   (``E_t`` meets ``F_t``) is also invalid. Its candidate is always found by
   another pattern, so nothing is lost.
5. A valid pattern gives the candidate ``D_t = F_t + E_t``, the set of
   positions that it flips, and the metric ``M_t``, the sum of ``m_i`` over
   ``D_t``.
6. The best pattern ``t*`` is the valid pattern with the lowest metric, the
   lowest ``t`` among equal metrics. The decision is
   ``d_i = h_i XOR (i in D_t*)``.
7. For each position, the competitor metric ``C_i`` is the lowest ``M_t`` of
   the valid patterns whose membership of ``i`` in ``D_t`` differs from that
   of ``t*``. The reliability is ``R_i = min(C_i - M_t*, 15)``, or 15 when
   there is no such pattern.
8. The soft output is ``L_i = +R_i`` when ``d_i`` is 0 and ``-R_i`` when it is
   1, and the sum is ``s_i = x_i + L_i`` (-22 to 22).
9. The new value has magnitude ``min(7, floor(|s_i| / 2))`` and sign 1 when
   ``s_i < 0``, 0 when ``s_i > 0`` and ``d_i`` when ``s_i = 0``.

A codeword with no valid pattern keeps its values. A flip is a position whose
new sign differs from the sign that was read. Flips can occur only in
``D_t*``, so a codeword flips at most ``p + 1`` positions.

Revision with skipped writeback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision a codeword is not written back when its hard decisions as
read have ``S = 0``, ``P = 0`` and a smallest magnitude (``m`` of ``LRP_0``) of
5 or more. Its values then stay as they were, and it counts no flips. The base
revision writes back every decoded codeword.

Window
------

Block ``j`` lives in slot ``j mod 8``. Partition ``p`` (P0 to P3) holds slot
``2p`` (its slot A) and slot ``2p+1`` (its slot B). The pair ``(j-1, j)`` is
decoded by the partition that holds ``B(j)``. Its 64 codewords have their row
half in the slot of ``B(j)``, the row slot, and their column half in the slot
of ``B(j-1)``, the column slot.

=================  =========  ==================  ===============================
pair               phase      row slot            column slot
=================  =========  ==================  ===============================
local, ``j`` odd   L          slot B of ``p``     slot A of ``p``
cross, ``j`` even  X          slot A of ``p``     slot B of ``p-1``, over the ring
=================  =========  ==================  ===============================

P0 takes its cross column half from P3 over the wrap link. Within a phase no
two codewords share a position, so all four partitions decode at once and the
order of codewords within a phase does not affect the result.

Slot states
~~~~~~~~~~~

The window sequencer in the top keeps a state for each slot: ``EMPTY``,
``CONST`` (the block ``B(0)``) or ``DATA`` (a channel block), and the pointer
``next_slot``, the slot that the next load fills. A window pass is a phase L
followed by a phase X. Phases are numbered by a 2-bit position:

========  ======  =========================================
position  phase   load
========  ======  =========================================
0         L       the next block, an odd slot
1         X       none
2         L       none
3         X       the next block, an even slot
========  ======  =========================================

So exactly one block is loaded per pass, odd blocks in phase L and even blocks
in phase X, and every block is decoded in the same sequence of phases.

In a phase, partition ``p`` decodes its pair when all of these hold:

* the row slot and the column slot are not ``EMPTY``,
* the row slot is not ``next_slot`` (that pair joins the newest and the oldest
  block, or reads the slot that is being loaded),
* in a load phase, the column slot is not ``next_slot``.

The row half is written back only when the row slot is ``DATA``, and the
column half only when the column slot is ``DATA``. A pair's two codewords
always have equal enables in the base revision.

Load and drain
~~~~~~~~~~~~~~

In a load phase the slot ``next_slot`` is first drained and then reloaded:

* If the slot is ``DATA``, its hard decisions are drained to the output
  buffer and later sent on ``hd_``. ``CONST`` and ``EMPTY`` slots are never
  drained.
* It is then loaded with the next channel block (``DATA``), with ``B(0)``
  (``CONST``, every value ``4'b0111``, hard decision 0 and magnitude 7), or,
  during a flush, left ``EMPTY`` without writes.
* ``next_slot`` advances by one.

The drain reads 64 words of signs, four tiles a cycle, and the load writes two
tiles a cycle behind it, so both finish within the phase.

Start-up
~~~~~~~~

After reset every slot is ``EMPTY``, ``next_slot`` is 0 and the sequencer
starts at position 3. Its first phase loads ``B(0)`` into slot 0 as ``CONST``
and decodes nothing, and the first channel block follows into slot 1 at
position 0. The pair ``(0, 1)`` is then decoded like any other, with the
column half's writeback disabled.

Stalls
~~~~~~

A load phase starts only when its load can be done: a complete channel block
is buffered (or ``B(0)`` or an empty block is due), and, when the slot holds
``DATA``, an output buffer is free. Other phases start as soon as the previous
phase has ended. A gap in ``llr_`` traffic or back-pressure on ``hd_`` stalls
the window at a load phase, and every block sees the same phases, so the
results never depend on timing.

Flush
~~~~~

A flush, requested through the APB ``CONTROL`` register, releases the last
blocks of a stream. While it is pending:

* a block that the intake has started is completed and decoded as usual, and
  no further block is accepted,
* a load phase with no complete block buffered loads an empty block,
* once the window holds no ``DATA`` slot, the sequencer returns to its
  start-up state (all slots ``EMPTY``, ``next_slot`` 0, position 3), the flush
  ends and the intake accepts the next stream, which starts again from a
  fresh ``B(0)``.

A flush while the window holds no ``DATA`` slot restarts the sequencer at
the end of the current phase, once the intake holds no complete or started
block.

Phase timing
~~~~~~~~~~~~

A phase lasts ``PHASE_CYCLES`` = 148 cycles from its first read to the first
read of the next phase, when no load stalls it. Its 32 codeword pairs are read
four cycles each, so the last pair's reads end 128 cycles after the first. The
read-to-writeback latency ``L``, from a pair's first read to its last masked
write, is at most 20 cycles, and every write of a phase lands before the next
phase's first read. A pass is therefore 296 cycles, within the bound
``2 x (124 + L) + T <= 300``, where ``T`` is the sequencer's turn-around per
pass. The bench measures the steady-state figure as ``cycles_per_block``.

Memory layout
-------------

A block is 4,096 values in four banks, each a two-port 64x64 SRAM
(``stc_sram_2p64x64``). A 64-bit word holds a 4 by 4 tile. Tile ``(R, C)``
covers rows ``4R`` to ``4R+3`` and columns ``4C`` to ``4C+3``. It is stored in
bank ``(R + C) mod 4`` at address ``4R + floor(C / 4)``. Within a word the
value of row ``4R + a`` and column ``4C + b`` is at bits ``16a + 4b + 3`` to
``16a + 4b``.

Pair reader
~~~~~~~~~~~

Codewords are read in pairs, rows ``2i`` and ``2i+1`` of the row slot with
columns ``2i`` and ``2i+1`` of the column slot, for ``i`` = 0 to 31 in order.
A pair takes four cycles, ``k`` = 0 to 3:

* in the row slot, tiles ``(floor(i/2), 4k)`` to ``(floor(i/2), 4k+3)``, one
  from each bank, give quarter ``k`` of the row halves (positions ``64 + 16k``
  to ``64 + 16k + 15``) of both codewords,
* in the column slot, tiles ``(4k, floor(i/2))`` to ``(4k+3, floor(i/2))``
  give quarter ``k`` of the column halves (positions ``16k`` to ``16k + 15``).

Each tile gives eight useful values, so each slot delivers 32 values (128
bits) a cycle, and a pair streams at one codeword every two cycles.

Writeback writes the same tiles in the same order, with a write mask on the
pair's 32 bits in each tile. The other two rows or columns of a tile belong to
the neighbouring pair, which is read four cycles later and written four cycles
later, and the mask keeps them. Writes trail reads by ``W = L - 4`` cycles, and
``W mod 4`` must not be 0, so that no cycle reads and writes one address.

Drain and load order
~~~~~~~~~~~~~~~~~~~~

The drain reads tiles in row order, four a cycle: beat ``4R + n`` (``R`` = 0
to 15, ``n`` = 0 to 3) holds the 64 signs of tiles ``(R, 4n)`` to
``(R, 4n+3)``, tile ``(R, 4n+q)`` at bits ``16q + 4a + b`` for its row ``a`` and
column ``b``. The load writes two tiles a cycle: beat ``8R + c`` (``c`` = 0 to
7) holds tile ``(R, 2c)`` in bits 63 to 0 and tile ``(R, 2c+1)`` in bits 127 to
64, each in the word format above.

Partition
---------

Each partition ``stc_partition`` holds slot A and slot B in eight
``stc_sram_2p64x64`` and one component decoder.

==========================  ===================================================
unit                        function
==========================  ===================================================
tile banks                  slot A and slot B, with the read select, the write
                            mask and the write enable beside each macro
pair reader and writer      bank addresses with the skew, the 128-bit read
                            streams, the writeback masks
front end                   syndrome, parity and least reliable positions of
                            both codewords of a pair as their quarters arrive
list stage                  the test patterns, their corrections and metrics,
                            best pattern and competitors
extrinsic stage             per-position reliability, new value and flips
ring ports                  registered 128-bit read and writeback links to the
                            previous and the next partition
load and drain              writes channel tiles from the top, reads the signs
                            of the slot being drained
sequencer                   pair and cycle counters from the phase command and
                            the 2-bit partition index
==========================  ===================================================

The local path goes through the same send and receive registers as the ring,
so phases L and X have equal timing. In phase X a partition reads its slot B
by columns for the next partition and writes back what the next partition
returns.

The ring inputs are captured in registers at the boundary with no logic
ahead of them, and the phase selects between them and the local half behind
those registers. In the writer this costs no gate, because slot B takes the
ring's column half in phase X and slot A the local one in phase L.

The phase register has copies that synthesis keeps: one for each bank's
addresses and masks, one for each bank's data, and one for each slot's write
selects. The paths into the register files' mask and enable pins then start
from a register with a few dozen loads, not from one register that drives
the whole partition. An RTL assertion checks that every copy equals the
phase register during a phase.

Each write path carries one enable per codeword, held in two separate enable
registers that synthesis keeps. Each macro's 64 mask bits are built from its
16 value positions, each ANDed with the enable of the codeword that owns the
position. The ECO changes only the inputs of these enable registers.

Latency
~~~~~~~

The pipeline below is for ``LIST_SIZE`` 8, with about 14 gate levels a cycle.

=======================================================  =======
step                                                      cycles
=======================================================  =======
address to SRAM, SRAM to read-select (send) register      2
ring hop to the receive register                          1
last of four quarters                                     3
front end: search of each quarter, then merge             2
list stage, extrinsic stage, second codeword behind       6
ring hop back, from the extrinsic stage's send register   1
four masked tile writes                                   4
total ``L``                                               19
=======================================================  =======

Latency at LIST_SIZE 16
~~~~~~~~~~~~~~~~~~~~~~~

At ``LIST_SIZE`` 16 the list stage takes three cycles, and every other step is
as above.

=======================================================  =======
step                                                      cycles
=======================================================  =======
address to SRAM, SRAM to read-select (send) register      2
ring hop to the receive register                          1
last of four quarters                                     3
front end: search of each quarter, then merge             2
list and extrinsic stages, second codeword behind         7
ring hop back, from the extrinsic stage's send register   1
four masked tile writes                                   4
total ``L``                                               20
=======================================================  =======

``DECODE_LATENCY`` becomes 12 and the write trail ``W`` becomes 16. That is a
multiple of 4, so the rule of section Pair reader is not met and
``LIST_SIZE`` 16 is not usable as specified. This point is open. Under the
tile map of section Memory layout, a write meets a read of the same address
only at ``W = 4``, where pair ``i+1`` reads the tile row that pair ``i`` is
writing, and ``W = 16`` meets none. Either the rule is narrowed to
``W != 4``, or the write order is changed (for example by writing the quarters
in a rotated order) so that a write never falls on the quarter being read.
Until one of them is adopted, ``LIST_SIZE`` stays at 8.

Top
---

===================  ==========================================================
unit                 function
===================  ==========================================================
LLR intake           the ``llr_`` handshake into a ping-pong of two blocks in
                     four ``stc_sram_1p128x64``, two per block
load engine          reads a block four rows at a time and emits two tiles a
                     cycle onto the load bus of the target partition, and
                     ``B(0)`` at start-up
window sequencer     phase commands, slot states, stalls, flush, start-up
drain collector      takes signs from the draining partition, turns tiles into
                     rows, and fills a ping-pong of two ``stc_sram_1p128x64``
                     from which ``hd_`` is sent
counters             corrected bits per partition and in total, on ``clk``
APB block            registers on ``pclk`` with a request and acknowledge
                     handshake to ``clk``
ring wrap link       P3's ring ports to P0's, one cycle register to register
===================  ==========================================================

Clocks and resets
-----------------

``clk`` runs the datapath, the SRAMs, both buffers and the counters.
``pclk`` runs only the APB registers and is asynchronous to ``clk``.

In a partition, most registers sit behind one of 24 clock gates, and the tree
builder gives each gate a tree of its own. After the tree is built, a buffer
is put in front of each gate whose registers come more than 6 ps ahead of the
ungated registers, until none does. The ungated registers include most port
registers, whose clock must stay within 44.4 ps of the mean arrival. The
leaves of the ring input registers are delayed in the same way, because the
ring inputs' budget counts from the mean arrival and leaves no room for an
early capture clock. A register that the builder hangs on a branch buffer,
beside that buffer's leaves, is moved to the nearest of those leaves, since it
would otherwise come a level early. The SRAM clock pins are clocked through
their own clock gates, which are tapped into the register tree (section
Memory clock gates).

Hold is repaired at global route with 5 ps in hand, and once more on the
routed partition from its own extraction, with 3 ps in hand. The second
repair is needed because a leaf whose branch buffer stands 40 um away is
clocked about 11 ps later once routed than global route estimates. It adds
about 30 buffers, and the changed nets are routed again with every other
wire kept. The router's own count at the end of that reroute can hold the
markers of an attempt that stopped on a pin without access, so the flow
checks the saved final database afresh with the router's checker, in
windows of 40 um, and stops on any violation (``route-check``).

Each reset is synchronized in its own domain for both assertion and release
by a ``stc_reset_sync`` of two registers. The synchronized level resets the
logic of that domain synchronously and also gates the ready or valid output of
its port (``llr_ready`` and ``hd_valid`` on ``clk``, ``apb_pready`` on
``pclk``), so that a port and the logic behind it enter and leave reset on the
same clock edge and no port output changes between edges.

Every register is random until a clock edge has carried the reset to it, so
for the first edges after power-up the SRAMs' enables and addresses would be
random too, and a register file could be read and written at one address in
one cycle. A reset hold register (``stc_reset_hold``) therefore holds the
memories. ``rst_n`` clears it at once, without a clock edge, and the
synchronized level releases it one edge after its own release. Its input is
still low when ``rst_n`` rises, so the asynchronous release needs no
synchronizer. The hold clears the enables of every SRAM in its wrapper and
the enables of the memory clock gates, so no memory is accessed and no
memory clock pin rises while it is set, unless ``scan_en`` opens the gates.

In the top the hold register's output is ANDed with ``rst_n``, and that
level holds the top's SRAMs and is the partitions' ``rst_n``. A clear that is
low from power-up makes no edge, and a simulator runs a register's
asynchronous clear only on an edge, so without the gate the level would
stay random in simulation until the first clock edge. The partitions have
no such gate, since it would make their ``rst_n`` input a path to every
memory enable, which the 338.9 ps that a partition keeps of an input's
cycle does not cover. A partition's ``rst_n`` is defined from power-up,
because it comes from the top's gate.

================================  ==========================  =====================================
hold register                     cleared by                  released by, and holds
================================  ==========================  =====================================
``u_core_hold`` (top)             ``rst_n`` port              ``core_rst_n``, the top's six SRAMs
                                                              and the partitions' ``rst_n``
``u_memory_hold`` (partition)     the partition's ``rst_n``   ``local_rst_n``, the partition's
                                                              eight register files
================================  ==========================  =====================================

The top's hold register is also the partitions' reset register, so a
partition's ``rst_n`` is defined from power-up and falls as soon as ``rst_n``
falls. Each partition takes it into its boundary register ``local_rst_n``,
which stays a plain register, so that its outputs clear two edges after its
``rst_n`` falls. The partitions therefore enter reset two edges before the
top's registers (section Reset lengths) and leave it one edge after them, as
in release 1.1. These two registers are the only ones with an asynchronous
clear. They are ``DFFASRHQNx1`` cells, which have no scan twin, so they stay
out of the scan chains.

The core side of the APB handshake (its request synchronizer and acknowledge
register) is reset by ``presetn`` synchronized into ``clk``, not by
``rst_n``. An access that reaches the core while the core is in reset is
acknowledged without effect and ends with ``apb_pslverr``, and a read then
returns 0. The response that the acknowledge qualifies (read data and error)
has no reset and changes only when the acknowledge toggles, so an access
whose acknowledge has reached the ``pclk`` side completes with its served
result even if ``presetn`` falls before the target takes the response.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Every SRAM clock pin is gated by the accesses of its port through a
``stc_clock_gate``, so that a macro takes a clock edge only in a cycle in
which it is read or written. A fakeregfile_64x64 spends 2.69 pJ at each
clocked pin in every cycle, whether it is accessed or not, which made its
clocks about 6 mW of each register file's 6.2 mW in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - gate
     - clock pins
     - enable
   * - ``u_read_gate_a01``, ``u_read_gate_a23``, ``u_read_gate_b01``,
       ``u_read_gate_b23``
     - ``rclk`` of banks 0 and 1, or 2 and 3, of the slot
     - the slot's read enable (``decode_read | drain_read``), which its
       four banks share
   * - ``u_write_gate_a01``, ``u_write_gate_a23``, ``u_write_gate_b01``,
       ``u_write_gate_b23``
     - ``wclk`` of the same two banks
     - OR of the two banks' write enables
   * - ``g_llr_gate[0]``, ``g_llr_gate[1]``
     - ``clk`` of the intake buffer's two SRAMs
     - ``llr_ram_enable[0]`` or ``[1]``
   * - ``g_hd_gate[0]``, ``g_hd_gate[1]``
     - ``clk`` of one output buffer SRAM
     - ``hd_ram_enable[0]`` or ``[1]``

A pair of facing banks shares its gates because both banks' clock pins lie
in the pair's pin gap. The four banks of a slot share one read enable, and
their write enables differ only while a load fills the slot. A load beat
writes two neighbouring banks, and in half of the beats only one bank of a
pair, so the other bank of that pair takes a write clock edge without a
write. That is 128 edges a block, 1.9% of the write clock edges in the base
revision and 3.7% in the ECO revision (``memory-gates-test``), which a gate
for each bank would save at the cost of eight more gates and their
buffers. A gate for the whole slot was tried first:
its pins lie in two gaps 48 um apart, so it needed a buffer in each gap after
a 50 um wire, and the path from the tree to the macro pins took about 115 ps,
which put the tap two levels above the leaves.

The enable of a gate is the OR of the ``ren_in``, ``wen_in`` or ``ce_in``
of the macros that it serves, each of them cleared while the reset hold is
set (section Clocks and resets), so a clock edge reaches a read port or a top
SRAM exactly in the cycles in which it acts, and a write port in those
cycles and in the load beats that write only its facing bank. The macros hold their read data in a cycle without a
read, and no logic reads ``rdata_out`` or ``rd_out`` outside the cycle after
its read, so gating the read clock changes no behaviour. In the ECO revision a
pair's write gate stays closed for the writeback cycles in which both
codewords' enables are cleared.

In shift ``scan_en`` opens every gate, as it opens the logic's gates, so
every macro is clocked in every shift cycle as in release 1.0. The read
enable is still held low in shift (section Test), and the write port writes
shift data. A closed gate in shift would leave a macro's inputs untimed in
sign-off's shift mode and change nothing that the chains carry.

Before the clock tree is built, each gate's clock pin is taken off the clock
net, so that the tree builder does not hang the gate on a leaf and put its
delay in series after the leaf. The macro pins stay connected to their gate
throughout. After the tree is built, each gate gets a BUFx16f beside it that
drives the gap's two macro clock pins, because ICGx5 alone left 145 ps of
slew at those 50 fF at SS and BUFx16f leaves under 60 ps. The gate is then
tapped into the tree:

#. The gate is connected to the input net of the register leaf nearest its
   macros.
#. While the macro pins come more than 5 ps after the mean clock arrival of
   the registers that drive the macro's inputs or take its outputs, the gate
   moves up to the net above, unless that overshoots by more.
#. While the macro pins come more than 5 ps early, a BUFx2 is put in front of
   the gate, unless that overshoots by more.

This is done before the gated register branches are balanced, so that the
balancing sees the gates' load on the tree. A flow check after the tree
traces every macro clock pin back through buffers and fails unless it reaches
the gate that the flow settings name for that pin, with that gate clocked
from the ``clk`` port and enabled from logic.

Memory clock gate timing
~~~~~~~~~~~~~~~~~~~~~~~~

The tight paths of a gated macro are at its data pins, not at the gate's
enable. The enables come from the same registers and logic as ``ren_in``
and ``wen_in``, and the gate samples them about 75 ps before the macro pins
see the clock edge, which the enables' slack covers. Two terms of the gate
work against the macro pins, against margins of +5.17 ps setup at SS and
+2.79 ps hold at FF in the partition of release 1.0 (+0.50 ps hold at FF in
the ECO partition).

The first term is the gate's delay in series. A gate hung on a leaf would
put its own delay and its buffer's after the leaf's latency, about 50 ps at
FF, and every macro input would lose that much hold against the macro's
50 ps hold time. The tap removes the term: the gate and its buffer stand in
for the two tree levels below the tap. On the trial tree of
``partition-gates-3`` at SS, the tap net's driver switches at 199 ps, the
gate's clock pin sees the edge at 212 ps, the gate adds 28 ps and the buffer
with its wire 48 ps, and the macro pins land at 287 to 291 ps, against 290 to
297 ps for their registers.

The second term is on-chip variation on the clock path that a macro pin
and its registers do not share. The paths part at the tap net, and sign-off
derates each side by 5%, late on one side and early on the other. With
``U_m`` the macro side below the tap and ``U_r`` the register side, the
loss on a setup or hold check at a macro pin is

    ``0.05 x (U_m + U_r)``

For a register on the tap net's own branch, ``U_m`` is about 89 ps and
``U_r`` about 95 ps at SS, so the loss is about 9.2 ps at SS and, with
delays about half as long, about 4.6 ps at FF. The buffer of release 1.0,
driven from the leaf's input, left one stage on each side, about 4.3 ps at
SS. Registers on another branch part from the macro higher up, at the
net above the tap, and lose about 2 ps more. The routed repair holds these
paths with the same margins as every other path, and the figures below are
the routed partition's.

On the routed trial partition (``partition-gates``, flow constraints, one
corner a session on the final extraction, ``flow/reports/macro_pins.tcl``):

======================================  ==============  ==============
worst slack                             base revision   ECO revision
======================================  ==============  ==============
setup into the macros, SS               +13.89 ps       +12.65 ps
hold into the macros, FF                +9.36 ps        +8.75 ps
setup out of the macros, SS             +280.29 ps      +279.35 ps
setup at the gates' enables, SS         +60.29 ps       +60.30 ps
hold buffers at macro inputs            0               0
======================================  ==============  ==============

The macro inputs need no hold buffer, where release 1.0 needed 137 a
partition, because the macro pins no longer come 38.6 ps after the
registers that launch their write data.

Test
----

Scan registers replace all functional registers after synthesis and are
stitched by placement. Each partition has eight ``clk`` chains, each in a
vertical band of registers. Once the clock tree is built, each chain is
reordered so that it takes every register of a clock leaf at its first visit
to that leaf, which keeps most shift paths inside one leaf and needs no hold
buffers there. At the top,
chain ``i`` (0 to 7) runs through chain ``i`` of P0 to P3 and a share of the
top's ``clk`` registers, and chain 8 holds the ``pclk`` registers. The top's
share of each chain is reordered by leaf in the same way, from P3's
``scan_out[i]`` on, and chain 8 from ``scan_in[8]``. Before release 1.1 the
top kept the placement's order, and 514 of its shift paths crossed clock
leaves, 37 ps apart on average at FF, and took hold buffers
(``hold-buffers-1``). ``scan_en``
opens every clock gate, and each ``stc_sram_2p64x64`` holds its read enable
low while ``scan_en`` is high, so that shifting never makes a macro read and
write one address in one cycle.

Partition ports
---------------

Every partition port is driven by a register or captured in a register at the
boundary. ``ctrl_`` fields are sampled in the cycle of their start pulse.

=========================  ====  =====  =========================================================
port                       dir   width  function
=========================  ====  =====  =========================================================
``clk``                    in    1      core clock
``rst_n``                  in    1      synchronous reset, active low, from a register in the top
``ctrl_index``             in    2      partition number, tied in the top
``ctrl_phase_start``       in    1      one-cycle pulse that starts a phase
``ctrl_phase_x``           in    1      0 for phase L, 1 for phase X
``ctrl_pair_en``           in    4      bit ``q``: partition ``q`` decodes its pair in this phase
``ctrl_slot_wen``          in    8      bit ``s``: slot ``s`` holds ``DATA`` and may be written back
``ctrl_load_start``        in    1      one-cycle pulse, with ``ctrl_phase_start``: a load phase
``ctrl_load_slot``         in    3      the slot that is drained and loaded
``ctrl_load_mode``         in    2      0: left empty, 1: tiles from the load bus, 2: ``B(0)``
``ctrl_drain_en``          in    1      drain the slot's signs before loading
``load_valid``             in    1      a load beat, counted from the load start
``load_data``              in    128    two tiles, in the load order
``drain_valid``            out   1      a drain beat
``drain_data``             out   64     signs of four tiles, in the drain order
``stat_valid``             out   1      a decoded codeword's flips are reported
``stat_flips``             out   3      flips of the codeword at written positions
``ring_prev_rd_valid``     in    1      column-half quarter from the previous partition
``ring_prev_rd_data``      in    128    codeword A in bits 63 to 0, codeword B in 127 to 64
``ring_prev_wb_valid``     out   1      new column-half quarter to the previous partition
``ring_prev_wb_data``      out   128    codeword A in bits 63 to 0, codeword B in 127 to 64
``ring_prev_wb_en``        out   2      write enable of codeword A (bit 0) and B (bit 1)
``ring_next_rd_valid``     out   1      column-half quarter read for the next partition
``ring_next_rd_data``      out   128    as ``ring_prev_rd_data``
``ring_next_wb_valid``     in    1      new column-half quarter from the next partition
``ring_next_wb_data``      in    128    as ``ring_prev_wb_data``
``ring_next_wb_en``        in    2      as ``ring_prev_wb_en``
``scan_en``                in    1      scan shift enable
``scan_in``                in    8      scan chain inputs
``scan_out``               out   8      scan chain outputs, tied low in the RTL
=========================  ====  =====  =========================================================

In a quarter, value ``n`` (bits ``4n+3`` to ``4n`` of the codeword's 64 bits)
is position ``16k + n`` of the column half, or ``64 + 16k + n`` of the row
half, for quarter ``k``. Codeword A is the pair's even row or column, B the
odd one.

The first read of a phase is issued in the cycle after ``ctrl_phase_start``
reaches the partition's sequencer, and pair ``i`` reads quarter ``k`` in cycle
``4i + k`` after it. The decoder's output register, which is also the ring
send register for the column half, holds quarter ``k`` of a pair
``DECODE_LATENCY`` = 11 cycles after its receive register held quarter ``k``.
Every partition runs the same counters from the same pulse, so a partition
writes what the next partition returns without a tag.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the partition's registers, at
888.9 ps.

==========================================  ===========  ===========  =========
ports                                       sender       wires        receiver
==========================================  ===========  ===========  =========
``ring_``, both directions                  250 ps       488.9 ps     150 ps
``ctrl_``, ``load_``, ``rst_n`` (inputs)    350 ps       200 ps       338.9 ps
``drain_``, ``stat_`` (outputs)             350 ps       200 ps       338.9 ps
==========================================  ===========  ===========  =========

The ring ports are registered on both sides. A sender needs its register's
clock-to-output (about 95 ps at SS), an inverter and a port buffer, and the
clock's late derate and the setup uncertainty come on top, so it keeps
250 ps. A receiver needs a port buffer and its register's setup, and keeps
150 ps. The rest of the cycle goes to the wrap link from P3 to P0, which runs
about 420 um along the long arm (see Top routing). A neighbour hop across a
9.5 um channel uses the same budget with room to spare.

Each output is timed with a load of 8 fF except the ring outputs, which can
drive the wrap link's first stage. That stage runs from a pin on P0's west
edge across the partition and up to 26 um along the channel to the first
repeater, about 131 um of wire and 38 fF with the repeater's input, so the
ring outputs are timed with 40 fF. Sized for 8 fF, the port buffer was a
BUFx2, and sign-off found 326.2 ps at the first repeater (release-run-1)
against the slew limit of 320 ps. The drain outputs are timed with 40 fF for
the same reason. The drain bus runs along the band to the short arm, and
from P3's pins its first repeater stood 122 um away (28 fF), where the BUFx2
left 325.8 ps (release-run-3). Both kinds start with a BUFx6f port buffer.

Every input is launched by a register, in the top or in the neighbour
partition. At FF that register's clock-to-output, through its inverter and
output buffer, is at least 50 ps (51.7 to 53.9 ps at the placed partition's
``drain_``, ``stat_`` and ``ring_`` outputs). Hold at the partition's inputs
is therefore budgeted from a minimum arrival of 30 ps, which leaves 20 ps for
the skew between the sender's and the receiver's registers. Flat timing at FF
checks the real paths against this. Outputs keep a minimum of 0 ps, and the
scan enable 0 ps, because its tree is built in the top.

The ring ports have a budget of their own, because the wrap link leaves no
room for hold buffers ahead of a boundary register. A ring output must leave
its pin at least 55 ps after the mean clock at FF (60 ps was measured at the
global route of ``partition-route-4``), and a ring input counts hold from
45 ps, which leaves 10 ps for the skew between neighbours. With 30 ps, the
boundary registers of ``partition-route-4`` took two hold buffers each.

A partition's timing view gives each input one hold time against its clock
pin. It carries the partition tree's latency without the late derate that
flat timing applies to it, so the top's repair met hold on the views while
flat timing found the load bus 13.0 ps short at FF (slice-route-5,
``load_data[121]`` of P0: 132.8 ps in the fast view, 166.0 ps flat). The top's
flow constraints therefore raise the views' hold times by a quarter, which
matches that path, and sign-off and flat timing judge the unraised figures.
The ring inputs keep 18 ps or more with the raise, so it adds no buffer in
the channels.

Sizes and budgets
-----------------

The sizes below are estimates at ``LIST_SIZE`` 8, and the first synthesis
replaces them. The list size moves the partition's size more than anything
else (4 to 16 are accepted), while the throughput does not depend on it.

=================================================  =============================
item                                               figure
=================================================  =============================
cells in a partition                               27,000
cells in the top's own logic                       14,000
unique cells                                       41,000
placed cells, four partitions and the top          122,000
``stc_sram_2p64x64`` (fakeregfile_64x64)           8 a partition, 32 in all,
                                                   8.36 x 28.0 um each
``stc_sram_1p128x64`` (fakeram7_128x64)            4 in the LLR intake, 2 in the
                                                   drain collector, 16.72 x 21.6
                                                   um each
=================================================  =============================

Both SRAMs come with abstract views and a typical-only Liberty. Their read and
write stages are budgeted with the typical figures derated by 10%, so every
SRAM timing figure is an estimate until a slow-corner model exists.

Pass
~~~~

A phase occupies ``124 + L`` cycles from its first read to its last write,
because the last of its 32 pairs starts reading 124 cycles after the first.
Whatever remains of the pass is the sequencer's turn-around ``T``, and the
bound is ``2 x (124 + L) + T <= 300``.

=====================================  =============  ==============
quantity                               ``LIST_SIZE``  ``LIST_SIZE``
                                       8              16
=====================================  =============  ==============
``L``                                  19             20
write trail ``W = L - 4``              15             16
``DECODE_LATENCY``                     11             12
phase in use, ``124 + L``              143            144
pass at ``PHASE_CYCLES`` = 148         296            296
``T`` in that pass                     10             8
largest ``T`` within 300 cycles        14             12
=====================================  =============  ==============

The slice therefore carries one block of 3,584 payload bits every 296 cycles,
13.62 Gb/s at 1.125 GHz, against 13.44 Gb/s at the limit of 300 cycles. The
``+test=workload`` run reports ``cycles_per_block``, which must not exceed 300
and is 296 when no load stalls the window.

Drain and load
~~~~~~~~~~~~~~

In a load phase the drain takes 64 cycles and the load 128, so both end within
the 148 cycles of the phase. The load must start at least one cycle after the
drain. Started in the same cycle, its first beat writes tiles (0, 0) and
(0, 1) in the cycle in which the drain reads them. With any later start no
word is written in the cycle of its read, and none is written before it has
been drained.

Floorplan
---------

The slice is an L, and the notch in its north-east corner holds the outer
decoder's deinterleaver, which is not part of the slice.

=====================================  ==========================================
region                                 contents
=====================================  ==========================================
long arm, along the south edge         P0 to P3 from west to east in ring order,
                                       with channels of at most 10 um between
                                       them
short arm, rising at the west end      the top's logic, the four intake SRAMs on
                                       the west edge, the two output SRAMs at
                                       the inner corner
=====================================  ==========================================

With the first partition size, the long arm is 4 x 95 + 3 x 10 = 410 um long.
The short arm is sized from the top's synthesis, and the outline of the slice
is fixed at RTL freeze.

The RTL is frozen from commit 3856225, with the partition's ring inputs
registered at the boundary and the phase register copied per bank. The
outlines are frozen with it: the partition at 97.2 x 133.38 um and the
slice's L in a bounding box of 421.632 x 247.32 um. A later RTL change must
name the report, review or failing test that calls for it.

Slice pins
~~~~~~~~~~

==============================================================  ============================
ports                                                           edge
==============================================================  ============================
``llr_``                                                        west
``hd_``                                                         inner edges of the notch,
                                                                near the inner corner
``apb_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_``  south
==============================================================  ============================

Partition outline
~~~~~~~~~~~~~~~~~

A partition is about 95 um wide and 120 um high. This gives 50% utilization,
counted as standard-cell and macro area over the core area, and the outline is
resized after the first synthesis.

=====================================  =============================
item                                   area
=====================================  =============================
outline, 95 x 120 um                   11,400 um\ :sup:`2`
cells and macros at 50%                5,700 um\ :sup:`2`
eight fakeregfile_64x64                1,873 um\ :sup:`2`
left for 27,000 cells                  3,827 um\ :sup:`2`, 0.142 um\ :sup:`2`
                                       a cell
=====================================  =============================

Slot A's four SRAMs stand in a row along the north edge and slot B's along the
south edge. Every signal pin of fakeregfile_64x64 is on one edge on M4, and M4
is blocked over the macro, so the macros are placed in facing pairs. The left
macro of a pair is mirrored (MY) and the right one is in R0, so that their pins
face each other across a logic gap. That gap holds the read select, the write
mask and the write enable of both macros, and the decoder fills the band
between the rows.

The gap is sized from its pins. Each fakeregfile_64x64 has 208 signal pins on
its pin edge, at a 0.096 um pitch on M4, so a gap has 416, on 208 M4 tracks
that both macros share from opposite sides. Their wires leave the gap upward
or downward on M3 (0.036 um pitch) and M5 (0.048 um pitch). A 20 um gap gives
555 M3 and 416 M5 tracks, and the routed partitions of ``partition-route-3``
left their largest cluster of router violations in a 20 um gap. After the
clock tree of ``partition-base-4`` the north-west gap held 2,191 cells, 609
of them hold buffers, beside the tile logic. The gap is therefore 24 um (666 M3 and 500 M5
tracks), which the strips on the banks' other sides give up, since those have
no rows. Placement may fill a gap to at most 40% (a partial placement
blockage), against 33 to 48% before, so that mostly the logic that serves the
pins stands there. A row takes 4 x 8.36 + 2 x 24 = 81.4 um of the 95.04 um
core width.

The built partition is 97.2 um wide and 133.38 um high. The first routed
partition, 120.42 um high, reached 57% utilization after its clock tree and
hold repair, and its detailed routing left about 4,400 violations spread over
the decoder band (``runs/partition-route.rst``). The band was therefore raised
by 12.96 um, to about 71 um, which also keeps the top's short arm on its
2.16 um macro grid.

=========  =====================================  =============================
edge       ports                                  note
=========  =====================================  =============================
west       ``ring_prev_``                         M4, 260 pins
east       ``ring_next_``                         M4, 260 pins, at the heights
                                                  of the west pins
north      ``load_``, ``drain_``, ``ctrl_``,      221 pins
           ``stat_``
south      ``clk``, ``rst_n``, ``scan_``
=========  =====================================  =============================

Because the ring pins of neighbouring partitions stand at the same heights, a
hop is a straight M4 wire across the channel.

Top routing
~~~~~~~~~~~

Partitions route M1 to M5, so the top has M6 and M7 over them. The top routes
the load bus, the drain bus and the ring wrap link there, with repeaters
placed in the channels. The wrap link joins P3's east ring pins to P0's west
ring pins, about 420 um along the arm, in one cycle from register to register.
Each wrap net gets three repeaters (BUFx6f), one in each channel, so that a
stage spans about 107 um of the arm. They are placed before global placement,
fixed, and kept out of repair, because repair and legalization left single
repeaters far from the wire in the first routed top. The wires between the
partitions have 488.9 ps of the cycle (the sender keeps 250 ps and the
receiver 150 ps).

The neighbour hops cross every channel on M4 at the heights of the ring pins,
from 44.0 to 93.8 um above the die's south edge. No repeater stands in that
band, because a stage cannot drop its via stack through the hop wires. The
nets whose pins lie in the lower half of the band take channel rows below it
and the others rows above it, 1.08 um clear of the band, two nets a row and in
the order of their pins. A net keeps its row in all three channels, so the two
middle stages are straight, and the first and last stages each add a jog of
18.5 to 26.0 um. Neighbouring nets take turns over three columns across the
channel, so that the two nets of a row and their via stacks stand apart. The
repeater rows then span 25.4 to 42.9 um and 94.8 to 112.3 um above the south
edge. At one net a row they reached 8.9 and 130 um, 9 to 15 um from the strip
below the partitions and from the band above them, which have free M2 and M3,
and the global router took 735 of the 1,040 stages there.

Over a partition the global router counts 4.0 of M6's 8.9 tracks a GCell
(0.57 um), and 3.2 with the top's M6 straps (measured over P1 with probes of
the region adjustment). M6 therefore keeps no reserve in the top's layer
adjustments. With the 10% of the first runs it counted 2.4 tracks, and 253
wrap stages ran over 1.2 times their pin-to-pin span.

In the channel boxes where the repeaters stand, the global router keeps 10% of
M2 and M3 and 50% of M4 and M5 (``wrap_zone_adjustments``), so that a stage
rises from its repeater to M6 instead of running along the channel. The
placement records these boxes in the database as the block property
``wrap_repeater_zones``, and global routing stops if the property is missing.
A box ends with the channel's rows. A box that reaches over a partition
reduces edges whose capacity the partition's obstruction has already taken,
and the capacity then wraps round to 65,535 tracks (GRT-0113).

Even so, the global router still took about one wrap stage in five up a
channel on M2 and M3 to the north band and back. On release-run-4's global
route 155 of the 780 stages between repeaters, and 214 of all 1,040 stages,
had more than 20 um of M2 and M3 (up to 180 um), and one of them reached
337.9 ps of slew at the next repeater in sign-off (limit 320 ps). The wrap
nets are kept out of repair, so the routed repair cannot mend such a stage.
The global route stage therefore ends by giving every wrap stage planned
guides in place of the router's (``flow/stc_slice/wrap_guides.tcl``): a via
stack at each end up to M6, an M6 trunk across the partition in one GCell
row, and M7 jogs where the trunk's row differs from an end's row. Where an M6
supply strap covers an end's row, the end first moves up to three rows on M5.
At a partition pin the jog stands over the partition, in the first column
from the pin with free M7, because the channels have too few M7 tracks
between their straps for 130 jogs of 18 to 26 um. The planner counts, in
each GCell, the M6 and M7 tracks that the supply straps leave (9 M6 tracks
in a row clear of the straps, 0 to 4 beside them) less the other nets' M6 and
M7 guides, and lets the wrap guides take up to 90% of them
(``wrap_guide_share``). It plans the stages between repeaters first, and
searches a trunk row up to 60 rows (34 um) from the repeater's row. A stage
that finds no plan keeps the global router's guides, and the log names it.
At a 75% share, 141 stages found no plan, because the rows beside the
repeaters were full. On release-run-4's global route 1,014 of the 1,040
stages were planned at 90%, and the stages with more than 20 um of M2 and M3
went from 214 to 7, all of them first stages that kept the router's guides
(20 to 46 um). The detailed router finished that top on these guides with 0
violations in 24 minutes, and the slew at the wrap repeaters' inputs was at
most 144.6 ps, 148.3 ps at the partitions' ring inputs (the trial on
release-run-4's global route in ``runs/release-run-5.rst``).

The partitions' clock pins lie on their south edges, where no row stands. The
top's tree legalizes the feed buffers of the partitions before it balances
them, because legalization after balancing took each feed about 50 um into a
channel and left P0's clock pin 45 ps after P3's.

The top's own registers stand in the short arm, along the band and, for the
APB block and the reset synchronizers, on the south edge beside their pins.
The tree builder gives them four branches of 14 to 24 leaves each, and a leaf
can hang up to 129 um from its branch buffer. Two steps follow the builder. A
leaf or branch more than 75 um from its branch buffer is driven by a buffer
of its own beside that branch buffer, so that the long wire does not load the
other leaves. Then every leaf that comes more than 20 ps before the latest
leaf of its clock gets a delay buffer (BUFx4) in front, one at a time, until
none does. The SRAM buffers are added after this, beside the delayed leaves.
Without the two steps, release-run-3's port registers came up to 78.5 ps
after their mean arrival in sign-off (limit 44.4 ps), and the drain bus
registers 66 ps after the partitions' registers, which cost 9.2 ps of hold in
flat timing.

The figures below are from global routes of the top on the views of
``partition-route-4`` (150 to 180 ps of setup at the ring inputs), before and
after these changes.

=========================================  ==================  ==================
item                                       one net a row,      two nets a row,
                                           10% M6 reserve      no M6 reserve
=========================================  ==================  ==================
wrap link setup slack at SS                -168.8 ps           +198.4 ps
P0 pin to P3 pin, min, median, max         229.6, 373.9,       201.0, 222.6,
                                           701.1 ps            271.7 ps
stages over 100 ps                         437 of 1,040        4 of 1,040
wrap guides on M2 to M5, on M6 and M7      92.6 mm, 79.6 mm    17.0 mm, 113.7 mm
partition clock pins, P0 to P3             282.3, 275.7,       246.3, 220.3,
                                           287.3, 258.5 ps     230.6, 230.9 ps
global route overflow                      0                   0
=========================================  ==================  ==================

Power
-----

=========  ===============================================  ==============
level      grid                                             supply pins
=========  ===============================================  ==============
partition  M1 and M2 rails on the cell rows, M5 straps      M5 straps
           that also cross the SRAMs and meet their M4
           supply pins
top        M6 and M7 straps, joined to each partition's     M7
           M5 straps by a macro grid, and the top's own
           rows and SRAMs supplied as in a partition
=========  ===============================================  ==============

A cell in a partition sees the top's drop at the partition's supply pins plus
the partition's own drop, so the limit of 2% per rail is shared between the
levels.

=================================================================  =====  =========
share                                                              limit  at 0.63 V
=================================================================  =====  =========
partition, from its M5 supply pins to any cell or SRAM             0.5%   3.15 mV
top, from its M7 supply pins to the partitions and its own cells   1.5%   9.45 mV
sum, per rail                                                      2%     12.6 mV
=================================================================  =====  =========

The static analysis takes the standard cells' power from the activity of the
``+test=workload`` run and the SRAMs' from the fixed figures below.

==========================  ==============================================
load                        power for analysis
==========================  ==============================================
fakeregfile_64x64           2.0 mW each, 16 mW a partition
fakeram7_128x64             2.5 mW each, 15 mW in the top
a partition, at the top     16 mW of SRAM plus the partition's logic power,
                            drawn at its M5 supply pins
==========================  ==============================================

The top's analysis must fail if any partition carries no load. Without a
power entry for ``stc_partition``, the top computes its drop as though the
partitions drew nothing and meets its 1.5% share only on paper.

Memory clock power
~~~~~~~~~~~~~~~~~~

Each SRAM clock pin takes an edge only in the cycles in which its gate is
enabled (section Memory clock gates). A partition has eight gates, a read
and a write gate for each pair of facing banks, and the top has four. The
macros' Liberty (typical, 0.7 V) gives each clock pin 1.345 pJ on the rising
and 1.345 pJ on the falling edge at any slew, 2.69 pJ a cycle, which is
3.026 mW at 1.125 GHz when the pin is clocked in every cycle. Each macro
leaks 128.9 uW. The duty ``d`` of a gate is the share of ``clk`` cycles in
which its enable is high, and a macro's Liberty power is then

* ``3.026 mW x (d_read + d_write) + 0.129 mW`` for a fakeregfile_64x64, with
  the duties of its pair's read and write gates,
* ``3.026 mW x d + 0.129 mW`` for a fakeram7_128x64.

Ungated, as in release 1.0, this is 6.18 mW and 3.16 mW. The energy of the
data and enable pins is left out. The power that the analysis adds to each
macro (2.0 mW and 2.5 mW, see the table above) does not depend on the clock
and stays.

Access schedule
~~~~~~~~~~~~~~~

The duties follow from the window schedule. A gate is enabled in every
cycle of each access below.

=========================================  ================================  =========
access                                     enabled gates                     cycles
=========================================  ================================  =========
decode reads of a pair                     both read gates of the row slot   128
                                           and of the column slot
writeback of a pair                        both write gates of each of its   128
                                           slots that holds ``DATA``
drain of a ``DATA`` slot in a load phase   both read gates of that slot      64
load of a channel block                    each write gate of that slot      96
load of ``B(0)``                           both write gates of slot 0        64
load engine reading a block                its intake buffer's gate          128
``llr_`` beats of a block                  its intake buffer's gate          128
drained block, written and then sent       its output buffer's gate          128
=========================================  ================================  =========

A load writes the two tiles of beat ``n`` (0 to 127) to banks
``n[4:3] + 2 n[0]`` and the next one, modulo 4. In 64 beats both tiles go to
one pair of banks, and in the other 64 they straddle both pairs, so each
pair's write gate is enabled in 96 of the load's 128 cycles. Decode reads,
drains, writebacks and the constant fill of ``B(0)`` act on all four banks
of a slot at once, so a slot's two read gates have equal duties, and so do
its two write gates.

At positions 0, 1 and 3 the pair whose row slot is ``next_slot`` is left
out, and at position 2 none is, so a full window decodes 3, 3, 4 and 3 pairs
in its four phases. Over the eight passes in which ``next_slot`` goes once
round the ring, each slot is then read in 13 of 16 phases, drained once and
loaded once. A read gate's duty is (13 x 128 + 64) / 2,368 = 72.97% and a
write gate's (13 x 128 + 96) / 2,368 = 74.32%. A block passes through an
intake buffer in 256 cycles and an output buffer in 128, and the buffers take
alternate blocks, so their gates are enabled for 43.2% and 21.6% of the
cycles.

Block ``j`` goes to intake buffer ``(j - 1) mod 2``, and the ``n``-th
drained block to output buffer ``n mod 2``. The workload sends ``llr_``
beats without a gap and holds ``hd_ready`` high, so a freed intake buffer is
refilled at once and a drained block is sent in the phase of its drain.

In the ECO revision a slot's write gates stay closed for a pair's four
writeback cycles when both of the pair's codewords skip the writeback.

Workload figures
~~~~~~~~~~~~~~~~

The ``+test=workload`` run decodes 24 blocks from reset through the flush in
11,238 cycles, 66 phases and the idle cycles around them. Counting the
start-up phase as pass 0, the window is full from pass 8, which starts at
position 2 once ``B(7)`` is in slot 7, to pass 24, which loads ``B(24)``,
34 phases or 5,032 cycles. The window is not a whole number of turns of
``next_slot``, so some gates fall below the steady figures there. In the
full window the reference model finds 1,921 of 3,552 codeword pairs (54.1%)
with both codewords skipped in the ECO revision, and 2,656 of 4,992 over the
whole run.

The table gives the duties of every gate. The rows of the read gates and the
top's gates hold for both revisions. A simulation of the gated RTL of both
revisions counted the same enabled cycles at every gate (``power-window-1``).

=========================================  ==========  ==========  ==========  ==========
gates                                      whole run   whole run,  window      window,
                                                       ECO                     ECO
=========================================  ==========  ==========  ==========  ==========
read gates of every slot but P0 slot A     46.13%      46.13%      73.77%      73.77%
and P3 slot B
read gates of P0 slot A and P3 slot B      46.13%      46.13%      71.22%      71.22%
write gates of P0 slot A                   40.15%      21.00%      71.86%      36.41%
write gates of P0 slot B                   46.98%      24.06%      75.04%      39.11%
write gates of P1 slot A                   46.98%      25.45%      75.04%      38.71%
write gates of P1 slot B                   46.98%      26.20%      75.04%      38.71%
write gates of P2 slot A                   46.98%      23.60%      75.04%      36.57%
write gates of P2 slot B                   46.98%      21.04%      75.04%      34.26%
write gates of P3 slot A                   46.98%      21.53%      75.04%      34.98%
write gates of P3 slot B                   46.98%      22.10%      72.50%      32.83%
``g_llr_gate[0]``                          27.34%      27.34%      38.16%      38.16%
``g_llr_gate[1]``                          27.34%      27.34%      43.24%      43.24%
``g_hd_gate[0]``, ``[1]``                  13.67%      13.67%      20.35%      20.35%
=========================================  ==========  ==========  ==========  ==========

Sign-off measures P0 and counts its figure for every partition at the
slice. The predicted figures below are release 1.0's measured sign-off
power on the same run and window, less the Liberty power that the gates
save. The gates' own cells and any change in the logic are not included.

=================================  ==========  ==========  ==========  ==========
figure (mW)                        whole run   whole run,  window      window,
                                               ECO                     ECO
=================================  ==========  ==========  ==========  ==========
P0 register files, Liberty         22.75       17.65       36.36       27.72
top SRAMs, Liberty                 4.91        4.91        6.93        6.93
``stc_partition``, release 1.0     75.62       75.63       79.35       79.32
``stc_partition``, gated           48.92       43.83       66.26       57.59
``stc_slice``, release 1.0         341.88      341.91      358.05      357.94
``stc_slice``, gated               221.04      200.70      293.71      259.03
=================================  ==========  ==========  ==========  ==========

Ungated, P0's eight register files draw 49.45 mW and the top's six SRAMs
18.93 mW. The register files of P1 to P3 draw 23.57 mW, 17.48 to 18.45 mW,
36.44 to 37.06 mW and 26.79 to 28.26 mW, in the table's order. Counted with
each partition's own register files instead of P0's, the gated slice comes
to 223.52, 201.27, 295.17 and 258.38 mW.

You reproduce the schedule and the figures with::

    python3 model/access_schedule.py

It runs the reference model of both revisions on the workload case and
stops unless each output equals the case's expected hard decisions and both
runs have the same phases. It prints every pass with each gate's enabled
cycles, then each gate's cycles and duty, each memory's Liberty power and the
totals. It reads the clock energy and leakage from the macros' Liberty under
``$FLOW_HOME/platforms/asap7/lib/NLDM`` and stops if a table is missing.

Power window
~~~~~~~~~~~~

Sign-off's power check averages the whole workload run by default, start-up
and flush included. To judge the full window alone, you set the run's time
window under ``[power]``, in ns from the start of the simulation:

.. code-block:: toml

    [power]
    from_ns = 2034.477
    to_ns = 6507.925

The first time is the clock edge at which the window sequencer issues the
phase at position 2 of pass 8, and the second lies 5,032 cycles later, at the
end of the phase that loads ``B(24)``. The simulated clock has a period of
0.889 ns, since the bench rounds its half periods to 1 ps. After that phase
the window stalls for 381 cycles at position 0 until the flush is requested,
and the first phase with an empty load starts at 6,846.634 ns. The stall is
left out, because nothing is accessed in it.

Partition grid
~~~~~~~~~~~~~~

The sign-off analysis runs at TT (0.7 V, where 0.5% is 3.5 mV) and counts
each register file at its Liberty power on the workload plus the 2.0 mW that
the limits add, about 8.2 mW, against the 2.0 mW above. The grid is designed
for that figure, the more demanding one. It draws about 11.7 mA a register
file, 0.62 mA on each of its 19 VSS rails and 0.65 mA on each of its 18 VDD
rails. These rails are the macro's own M4 supply pins, 0.096 um wide, about
5.1 ohm/um, and the current reaches the partition's M5 straps only where a
strap crosses them, through a two-cut V4 array of about 5.9 ohm.

The drop therefore depends on how many straps cross each rail, not on their
width.

=============================  ==========================  ==========================
figure                         straps at 5.4 um            straps at 2.16 um
=============================  ==========================  ==========================
straps of each net crossing a  1 or 2                      4
register file's rail
rail model, worst rail         7.55 mV (VSS), 6.38 mV      2.31 mV (VSS), 2.41 mV
                               (VDD)                       (VDD)
sign-off                       1.079% (VSS),               0.432% (3.02 mV),
                               ``signoff-second``          ``partition-route-4``
M5 tracks taken, whole width   153 of 1,980                352 of 1,980
=============================  ==========================  ==========================

The rail model draws each rail's share at the macro's centre with every
crossing strap as a source, and it reproduces the first sign-off figure
exactly. At a 2.16 um pitch a register file could draw about 10.8 mW before
its rails reach 0.5%, and the pitch keeps four crossings whatever the
banks' offset against the straps, where 2.4 and 2.7 um could fall to three.
The cells' own drop, on M1 and M2 rails joined to every strap, is estimated
by hand at under 0.1 mV and does not set the pitch. The straps keep their
0.12 um width, 0.072 um spacing and 0.3 um offset, and remain the
partition's supply pins.

Top grid
~~~~~~~~

The top's sign-off analysis draws each partition's power (about 75 mW at the
analysis corner) at a single point in the middle of the block, 68.85 um
above the die's south edge, and not over the block's area. From that point
the current spreads through the partition's own M5 straps (0.12 um, about
3.9 ohm/um) to the nearest M6 straps of the top, along them to the M7
straps, and up to the M7 supply pins. The drop at the point is set by the
straps within a few microns of it.

=====================================  ====================  ====================
figure                                 slice-route-5 grid    this grid
=====================================  ====================  ====================
M6 straps                              0.288 um, every       0.544 um, every
                                       5.4 um                5.4 um
nearest M6 strap to the middle         1.97 um below         VSS 0.05 um below,
                                                             VDD 0.05 um above
M7 straps                              0.544 um, every       0.544 um, every
                                       10.8 um               2.7 um
drop at the worst partition, VSS       3.33%                 1.18%
drop at the worst partition, VDD       3.21%                 1.27%
=====================================  ====================  ====================

The second column comes from the sign-off analysis of slice-route-5, and the
third from the same analysis on trial grids over that run's floorplan, which
gave 3.33% for the old grid as well. The drop moves with the distance of
each net's nearest M6 strap from the middle of the partition: a pair whose
VSS strap covered the middle and whose VDD strap stood 0.18 um above it gave
1.20% and 1.46%. The M6 pair is therefore centred on the middle. A real
partition draws its current over its whole area, through about 1,000
crossings of its M5 straps with the top's M6 straps, so the figures above
overstate the top's share for the partitions.

M7 carried 1.3% of the top's signal demand in slice-route-5, so the denser
M7 straps cost little routing. The wider M6 straps take about 10 of the 42
M6 tracks in every 5.4 um where 6 were taken before.

Reset lengths
-------------

The minimum lengths in the interface description (section Resets) keep each
reset low until every register behind it has taken a reset edge. Edges are
counted from the first edge that samples the reset low.

============  ============================================================
``clk`` edge  registers that take the reset of ``rst_n``
============  ============================================================
none          the reset hold registers, in the top and in each partition,
              which hold every SRAM from this moment
1             first stage of the core reset synchronizer, and each
              partition's boundary reset register
2             second stage, whose level now gates ``llr_ready`` and
              ``hd_valid``, and the partitions' registers
3             the top's registers
============  ============================================================

Three edges would do since release 1.2. The minimum length stays at 5
``clk``, as in release 1.1, so that the interface does not change. If ``rst_n``
falls in the setup window of edge 1, the first stage and the boundary
registers can resolve either way and the sequence can start one edge later.
The whole pulse then moves through the same registers one edge later, so every
register still takes at least three reset edges.

On release, the top's registers leave reset at the third edge after
``rst_n`` rises, and the top's hold register releases the top's SRAMs and the
partitions' ``rst_n`` at the same edge. The partitions' registers leave reset
two edges later, at the edge at which their hold register releases the
register files. A register behind the pins can first ask for an access in
the cycle after its own release, when the hold is already released.

A register behind a closed clock gate takes no reset edge. A register with a
reset must therefore be clocked directly, or sit behind a gate that is open
while its domain is in reset.

=============  ===========================================================
``pclk`` edge  registers that take the reset of ``presetn``
=============  ===========================================================
1              first stage of the APB reset synchronizer
2              second stage, whose level now gates ``apb_pready``
3              the APB registers, among them the request register of the
               handshake
=============  ===========================================================

The core side of the handshake has its own two-stage synchronizer on ``clk``,
which enters reset within three ``clk`` edges (about 2.7 ns), well inside the
first ``pclk`` cycle. It also leaves reset about two ``clk`` cycles after
``presetn`` rises, long before the ``pclk`` side. ``presetn`` must therefore
stay low past edge 3, so that the request register is clear before the core
samples it again. Otherwise the core takes a pending request a second time and
performs a write twice. One more ``pclk`` cycle covers a first sample that
resolves one edge late, which gives 4 ``pclk``.

When both resets are asserted together, each must meet its own length.

Scan and test
-------------

Scan insertion and the chains are given in section Test. Sign-off times the
slice in two modes, func and shift. The shift timing check adds a third,
shift_free, which sign-off never reads.

==============  ==========  ==========  ===========
mode            ``clk``     ``pclk``    ``scan_en``
==============  ==========  ==========  ===========
func            888.9 ps    10 ns       0
shift           10 ns       10 ns       1
shift_free      10 ns       10 ns       free
==============  ==========  ==========  ===========

Sign-off holds ``scan_en`` by case analysis in each mode. The flow's own
constraints leave it free with an input delay instead. OpenSTA passes no clock
edge through an ICG whose SE is held at 1, so with the shift value applied,
every register behind a clock gate is untimed and repair misses its shift
paths. Note that ``check_setup -no_clock`` does not list such a register,
because the clock still reaches its pin and only its paths disappear. To find
one, you count the timing paths that end on each register's data and scan
inputs.

The same gap remains in sign-off. In shift every gated register is untimed,
and in func ``scan_en`` = 0 disables every scan input. A hold violation on the
scan input between two gated registers, after routing or an ECO, therefore
passes both modes.

In shift the read enable of every ``stc_sram_2p64x64`` is held low (section
Test), but the write port still writes shift data, so the contents of every
macro are undefined after a shift.

=======================  ===============================  =====================================
check                    runs on                          fails on
=======================  ===============================  =====================================
scan shift simulation    each level's netlist after scan  a chain that does not return its
                         stitching                        pattern, or a collision flag from an
                                                          SRAM model
shift timing check       each final routed database,      a violation at SS or FF, or a scan
                         ECO included                     input without a timed path
sign-off, shift mode     each level                       its own limits
=======================  ===============================  =====================================

Shift timing check
~~~~~~~~~~~~~~~~~~

The shift timing check (``flow/checks/shift_timing.tcl``) closes the gap. It
reads a final routed database and the SPEF that extraction wrote beside it
(``final.spef`` beside ``final.odb``), reads the level's constraints in mode
shift_free and propagates the clocks. With ``scan_en`` free, every clock gate
passes its clock edge, so the registers behind the gates are timed. At SS and
at FF the check then finds the worst setup and hold path to every shift
endpoint: the SI pin of each scan register (SDFH), each ``scan_in`` pin of a
hardened block and each ``scan_out`` port. Paths from a chain register to a
functional input are not judged, because in shift every register takes its
scan input and the macro contents are undefined.

The check fails on any of the following:

* a setup or hold violation on a path to a shift endpoint
* a scan register whose SI has no setup or no hold path, or a ``scan_in`` pin
  or ``scan_out`` port without one
* a warning while the SPEF or the constraints are read, or a driver with loads
  that the SPEF does not annotate
* a missing database or SPEF, no scan register, or an STA error

You run it on the final database of a level with::

    make check-shift-timing-stc_partition

``make signoff-checks`` runs it for both levels. Each run writes its log to
``build/checks/shift_timing_LEVEL.log`` and ends with
``check: shift timing passed`` or ``check: shift timing FAILED with N
findings``. To time another database, set ``CHECK_DB`` to its path, with its
SPEF beside it under the same name.

The check has run on one routed partition database with 4,476 scan registers,
whose routed timing on extracted parasitics was setup WNS -37.4 ps and hold
WNS -10.3 ps in the flow's own view. It passed, and no SI was left untimed at
either corner.

======  =====  =====  ===========  ==========
corner  check  paths  worst slack  violations
======  =====  =====  ===========  ==========
SS      setup  4,484  +5,784.3 ps  0
SS      hold   4,484  +18.2 ps     0
FF      setup  4,484  +5,878.0 ps  0
FF      hold   4,484  +1.3 ps      0
======  =====  =====  ===========  ==========

The worst FF hold path ends at the SI of ``u_decoder.slot_magnitude[3]``,
which is clocked through the clock gate of ``u_decoder.u_list_stage``. Once
``scan_en`` is held at 1 by case analysis, as in the shift mode, OpenSTA no
longer times that path. 3,545 of the SI pins and all 8 ``scan_out`` ports then
have no path, and the worst FF hold on the rest is +2.0 ps. The check was also run on bad inputs, and failed on
each.

=============================================  ==========================================
input                                          result
=============================================  ==========================================
``scan_en`` held at 1 by case analysis         FAILED with 4 findings: 3,545 SI pins and
                                               8 ``scan_out`` ports untimed at SS and FF
hold uncertainty raised from 10 to 20 ps       FAILED with 1 finding: 327 FF hold
                                               violations, worst -8.7 ps
one register's ``CLK`` left open               FAILED with 3 findings: 2 SI pins untimed
                                               at SS and FF (that register and the next
                                               in its chain), 2 SPEF warnings
no SPEF beside the database                    FAILED, nothing timed
no database at the path                        FAILED, nothing timed
=============================================  ==========================================

For the first two rows, a copy of the check ran one more command after
reading the constraints. For the third, the ``CLK`` pin of ``u_decoder.slot_magnitude[3]``
was disconnected in a copy of the database, read with the original SPEF. The
slice was not checked, because no routed slice database was at hand.
