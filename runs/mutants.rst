mutants
=======

The mutant runs of ``signoff run signoff/stc_slice.toml --only
lock,design,bench,mutants -j 4`` and of the same command on
``signoff/stc_partition.toml``, on the RTL of commit 8ebecf8 with the bench
below, ``LIST_SIZE`` 8. The slice run came first and the partition run after
it. The bench's twelve runs passed at both levels, with
``bench_cycles_per_block`` 296.

=============  ==============================  ==============================  =======
level          all modules (bar 26 of 30)      control logic (bar 14 of 20)    verdict
=============  ==============================  ==============================  =======
stc_slice      29 of 30 caught, 4 equivalent   17 of 20 caught, 1 equivalent   PASS
stc_partition  27 of 30 caught                 13 of 20 caught, 1 equivalent   FAIL
=============  ==============================  ==============================  =======

The partition level misses its control bar by one mutant::

    FAIL  mutants      1 of 2 items passed, 403 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Bench change
------------

The earlier record listed the APB ready rising before the core answers and a
corrected-bit counter bit above what short runs reach. Both are caught on the
current draw, as mutant 108 (``acknowledge_synced == request`` stuck at 1)
and mutant 100 (bit 6 of ``high_plus_one`` in ``u_corrected_1`` stuck at 0,
by ``+test=reset_core``, whose random blocks carry every partition counter
past 0x1040).

Mutant 108 was caught only by the bound on wait states. At 888.9 ps the core
answers within one ``pclk`` cycle, so a ready that does not wait for the
acknowledge still returns the right data. ``+test=apb_traffic`` now ends with
26 accesses at a core clock of three ``pclk`` periods (30.1 ns), where the
core answers several ``pclk`` cycles late. Neighbouring accesses differ in
data or error, and a ``FLUSH`` write with two blocks in the window must read
``FLUSH_BUSY`` in the next access. With the wait-state bound set to 0 in a
copy of the bench, the mutant fails there::

    BENCH FAIL APB read of 0x000: 0x00000ad2 pslverr 0, expected 0x53544331 pslverr 0

The same copy passes with no mutant. The other eleven runs and the
``cycles_per_block`` figure are unchanged, and the twelve runs take 9.8 s
together. Every mutant has the same verdict as with the bench before this
change, because the saturation run catches mutant 108 first.

Survivors
---------

Every survivor changes only a signal that no slice port or register can show
in any sequence that the window sequencer issues. They are listed as misses,
but no bench of the slice can catch them. Mutants of a partition are drawn in
``u_partition_0`` at the partition level and in any partition at the slice
level.

=============  =======  ======================================================  ==========================
level          mutant   change                                                  why it survives
=============  =======  ======================================================  ==========================
stc_slice      28       ``syndrome_term[171]`` inverted in P2's front end B     cancels over four quarters
stc_slice      92       ``phase_x`` stuck at 1 in P3's ``ring_prev_wb_valid``   P2 ignores it in phase L
stc_slice      96       ``start_q`` inverted as the enable of P3's              late only in a cycle with
                        ``data_mode_a_q`` copy of bank 3                        no read data or write
stc_slice      99       ``writeback_enable_b`` inverted in the write enable     adds writes with an empty
                        of P0's bank a3                                         mask
stc_partition  2        ``next_pair`` stuck at 1                                extra reads, unused
stc_partition  6        ``ring_write_enable[1]`` stuck at 1 at slot B's         slot 1 is always ``DATA``
                        writeback enable                                        when written
stc_partition  16       ``!ahead[5][1]`` stuck at 1 in the best selection       already 1 when both valid
stc_partition  90       ``u_decoder.delay_valid[8]`` stuck at 1                 valid input is unbroken
stc_partition  95       quarter-3 condition of ``out_flips_row_a`` stuck at 1   same value at quarter 3
stc_partition  105      the reset of ``next_read`` never taken                  feeds the ring valid only
stc_partition  106      ``read_enable`` of bank b1 stuck at 1 ahead of the      idle reads, unused
                        scan gate
stc_partition  108      reset value of ``ring_next_rd_valid`` inverted          ring valid read by no logic
stc_partition  109      ``ctrl_phase_start`` inverted as the enable of          stale bits are never used
                        ``slot_wen_q``
stc_partition  110      ``start_q`` inverted as the enable of                   as slice mutant 96
                        ``data_mode_a_q`` of bank 3
=============  =======  ======================================================  ==========================

Mutant 28 inverts the term of position ``16k + 11`` in syndrome bit 5, the
same term in every quarter. The front end restarts the syndrome at quarter 0
and reports it after quarter 3, so bit 5 is inverted four times and comes out
right. The syndrome is used only at that report. Its input condition is well
covered: in the model, P2 decodes 93 codewords B in the workload case and 118
in the heavy case with syndrome bit 5 set and a flip, and every one of them
would go wrong if the bit did.

``ring_next_rd_valid`` reaches only the next partition's
``column_receive_valid``, which only an RTL assertion reads, and the mutated
netlist has no assertions. Mutants 105 and 108 change nothing else, and
mutant 2 adds to it only reads of slot B in phase X while the next partition
does not decode. Those reads meet no write, because slot B is loaded only in
phase L and written in phase X only by the next partition's writeback.
Mutant 92 raises P3's ``ring_prev_wb_valid`` in phase L, where P2's slot B
takes its row writeback and does not select the ring.

Mutants 99 and 6 need the two codewords of a pair to have different enables.
In the base revision they are always equal (section Slot states of the
specification), so mutant 99 only adds writes whose mask is empty, and mutant
6 changes an enable that a valid of 0 masks, or sets one that is already 1
because slot 1 is ``DATA`` whenever it is decoded. The ECO revision would
show both, but it is not in the RTL.

Mutant 109 takes the slot enables of the previous phase. They differ only in
the slot loaded in that phase, and no pair that contains it is decoded in the
next phase (its row slot is then ``next_slot``, or the pair belongs to the
other phase). Mutants 96 and 110 set a copy of the data mode one cycle late,
in the first cycle of a phase, when no read data is selected and no write is
made. Mutant 106 reads bank b1 in every cycle, and its address never meets a
write, because writeback trails the reads by ``W`` = 15 positions, which is
not a multiple of 4, and loads keep their offset from the phase start.

Mutant 16 forbids pattern 5 as best while pattern 1 is valid. Both valid
means that pattern 5 has syndrome 0 and pattern 1 corrects ``LRP_2``, so
their candidates and metrics are equal and pattern 1 wins the tie anyway.
Mutant 90 clocks the last sign stages and the extrinsic stage in every cycle,
which changes nothing, because the decoder input is valid for all 128 cycles
of a phase. Mutant 95 loads the flip count at every quarter, and the value at
quarter 3, which is the one reported, is the same.

Ring port checks
----------------

Checks on the partitions' ring ports were tried in a version of the bench that was not kept. For
each link from partition ``p`` to ``p+1``, it read the partition ports
through ``dut.u_partition_N`` and required that:

* ``ring_next_rd_valid`` of ``p`` is 0 from two cycles after its ``rst_n`` is
  low, and otherwise 1 exactly in cycles ``s+4`` to ``s+131`` after a phase X
  start pulse in cycle ``s`` whose ``ctrl_pair_en`` has bit ``p+1`` set,
* ``ring_prev_wb_valid`` of ``p+1`` follows that valid 12 cycles later (one
  ring hop and ``DECODE_LATENCY``), and is 0 otherwise,
* ``ring_prev_wb_en`` of ``p+1`` has both bits equal to ``ctrl_slot_wen`` of
  slot ``2p+1`` whenever ``ring_prev_wb_valid`` is 1.

The twelve runs passed on the unmodified RTL in 9.55 s together, with
``cycles_per_block`` 296. Each check was seen to fail once, with one port
forced for one cycle in a further copy::

    BENCH FAIL P1 to P2 ring: ring_next_rd_valid of P1 is 1, expected 0 (no cross pair of P2 due)
    BENCH FAIL P1 to P2 ring: ring_prev_wb_valid of P2 is 0, expected 1 for the quarter sent 12 cycles before
    BENCH FAIL P3 to P0 ring: ring_prev_wb_en of P0 is 01 with slot 7 enabled
    BENCH FAIL P3 to P0 ring: ring_next_rd_valid of P3 is 1 while P3 is in reset

With that version, ``signoff run signoff/stc_partition.toml --only
lock,design,bench,mutants -j 3`` caught mutants 2 and 108 in
``+test=saturation`` and met both bars, with 28 of 30 caught over all
modules and 14 of 20 in control logic (1 proved equivalent). Its design check
failed, because sign-off does not allow a bench to reach inside the design::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 36 places where the bench reaches inside the design: ...
    PASS  bench        15 of 15 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 451 s

The checks are therefore not in the bench, and the verdicts in the first
table stand. Mutant 105 survived it too. In the sequencer, its ``next_read`` is cleared
one edge after the reset by ``read_active``, and ``ring_next_rd_valid`` has
a reset of its own, so the mutant shows only after a partition reset of a
single cycle, which is shorter than the minimum ``rst_n`` length of the
interface description. The slice level was not run with that version.

Partition port bench
--------------------

The partition level now has a second bench, ``stc_partition_port_tb``,
registered as an ``[[extra_bench]]`` with seeds 1 to 4. It drives one
``stc_partition`` on its own ports with ``ctrl_index`` 0 and its ring looped
back as a ring of one, so ``ring_next_rd_valid`` is a port that the bench
reads. The phase commands carry noise in every field outside the start
pulses, and ``rst_n`` is pulsed low for single cycles in mid-phase. One
cycle is the partition's share of the minimum in the interface description
(its boundary register and one edge of reset). The bench checks:

* the ring read valid in cycles ``s+4`` to ``s+131`` of a phase X whose
  ``ctrl_pair_en`` has bit 1 set, and 0 otherwise,
* the writeback valid 12 cycles after each read quarter, and its enables
  against bit 7 of ``ctrl_slot_wen``,
* ``stat_valid`` for both codewords of every decoded pair, and
  ``stat_flips`` of 0 when neither half is written back,
* 64 drain beats from ``s+4`` for every drain at this partition, with the
  signs of the loaded tiles when the slot was not written since its load,
* every valid at 0 from two cycles after ``rst_n`` is low, and ``scan_out``
  at 0 (this check was removed later; see Partition bench at a release).

Each check was seen to fail once in a scratch copy that forces the port for
one cycle, for example::

    BENCH FAIL ring_next_rd_valid is 1 during reset (cycle 933, 828948)
    BENCH FAIL ring_prev_wb_en is 11 with slot 7 not enabled (cycle 474, 421356)
    BENCH FAIL drain beat 0 is ffffffffffffffff, expected 0000000000000000 (cycle 610, 542124)

Its four runs take about 0.25 s together. With it,
``signoff run signoff/stc_partition.toml --only lock,design,bench,mutants -j 3``
passed on the RTL of commit e78f53f::

    PASS  mutants      2 of 2 items passed, 456 s
            note: control: 65.0% by the design's own bench alone, which is what binds at a release

=============================  ==============================  ==============================
bench                          all modules (bar 26 of 30)      control logic (bar 14 of 20)
=============================  ==============================  ==============================
slice bench alone              27 of 30 caught                 13 of 20 caught, 1 equivalent
with the partition port bench  29 of 30 caught                 17 of 20 caught, 1 equivalent
=============================  ==============================  ==============================

The port bench caught mutants 2, 6, 105, 106, 108 and 109. Mutants 16, 90,
95 and 110 still survive. The mutant stage took 456 s, against 403 s in the
first run of this record, on a machine shared with other jobs.

Not run
-------

Coverage, gate-level simulation and the ECO revision (``+revision=eco``) were
not run. The partition unit test, which drives ``stc_partition`` on its own
ports and could see ``ring_next_rd_valid``, is not a bench of either
sign-off configuration and was not run. The extra bench does not count at a
release, where the partition level's control bar stays at 13 of 20.

Partition bench at a release
----------------------------

An ``[[extra_bench]]`` counts for both bars but not at a release, where
the slice bench alone caught 13 of 20 control mutants at the partition
level (bar 14). The partition's bench is now one simulation top,
``tb/stc_partition_bench.sv``, that holds both benches: a run with
``+bench=port`` runs the port bench, and any other run the slice bench,
while the other bench waits with its clocks off. A bench has at most 12
runs, and 16 were refused (``fail bench/runs: 16 runs (at most 12)``), so
the partition's bench runs ten of the slice bench's tests (not
``apb_traffic`` and ``sweep_apb``, which exercise the top's APB target and
stay in the slice level's bench) and the port bench's seeds 1 and 2. The
``[[extra_bench]]`` sections were removed. With commit 104a5fe,
``signoff run ... --only lock,design,bench,coverage,mutants`` gave, in a
scratch clone:

=============================  ==============================  ==============================  ================
configuration                  all modules (bar 26 of 30)      control logic (bar 14 of 20)    lines, branches
=============================  ==============================  ==============================  ================
``stc_partition``              29 of 30 caught                 17 of 20 caught, 1 equivalent   100%, 99.6%
``stc_partition_eco``          29 of 30 caught                 18 of 20 caught                 passed
=============================  ==============================  ==============================  ================

No note on the design's own bench appeared, since there is no extra bench.
The first catching runs at the base partition were ``+test=saturation``
(21 mutants), ``+bench=port +seed=1`` (14), ``+test=reset_apb`` (8),
``+test=two_streams``, ``+test=r1_column`` and ``+bench=port +seed=2`` (1
each), which shows that the port bench's checks run inside the combined
top. Mutants 16, 90, 95 and 110 survive at the base partition as before;
at the ECO partition 16, 90 and 96 (the ECO revision's numbering of the
same change as 95). The standalone port bench (``tests/unit/run_partition_ports.sh``,
seed 1) still passes.

In ``release-run-5``'s first sign-off of the ECO partition with this bench,
gate-level simulation ran the port bench on the final netlist, and it
failed::

    fail final/bench=port,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL scan_out is d6, expected 00 (cycle 2, 2220)

The RTL ties ``scan_out`` low, and the netlist after scan insertion drives
it from the last register of each chain, so the check held only for the
RTL. The check was removed, and the RTL's tie is no longer checked by any
bench. A known-value check in its place could not fail under the two-state
simulator that sign-off uses, so none was added. The same run's power
check failed on the idle port bench (``no clock of the mode func runs in
the workload``), because its partition had no clock in the slice bench's
workload run; the port bench's clock now runs when the bench is idle, and
its partition then stays in reset.

The RTL's tie of ``scan_out`` is checked again since release 1.1, by a
bench of its own on the RTL (``scan-out-test``), which fails on six
mutants that drive ``scan_out`` from logic.

Release 1.1: memory clock gates
-------------------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
-j 3`` at both levels on the RTL of commit 83ba99c, which gates every SRAM
clock by its accesses. Both levels pass their bars. The bench is release
1.0's, unchanged.

=============  ===========================================  =======
level          survivors                                    verdict
=============  ===========================================  =======
stc_partition  16, 90, 93, 97                               PASS
stc_slice      10, 28, 92, 97, 98, 103                      PASS
=============  ===========================================  =======

Three survivors sit in a memory clock gate's enable::

    survivor 93 (control): rtl/stc_partition.sv:302: u_write_gate_b01.en stuck at 1
    survivor 10 (all): rtl/stc_partition.sv:309: u_partition_0.u_read_gate_b23.en stuck at 1
    survivor 97 (control): rtl/stc_clock_gate.sv:14: u_partition_2.u_read_gate_a01.en stuck at 1 in 'en | scan_en', ...

Each clocks its macros in every cycle. That changes power and no port, so
the benches that read only the ports cannot catch it, and sign-off's proof
did not settle it within its time. A new bench on the RTL
(``memory-gates-test``) checks every macro clock pin against its port's
enable in every cycle. It fails on survivor 93 as written (23,568 extra
write clock edges at the bench's partition) and on the same stuck-at-1 of
``u_read_gate_a01`` (23,674 extra edges), which is what survivors 10 and 97
do to their gates. As a unit bench that reaches inside the design, it does
not count in sign-off's mutant check, so the three stay listed as
survivors there. The other survivors are release 1.0's changes under new
numbers or were discussed above (16, 28, 90, 92); 97 at the partition
(``rtl/stc_extrinsic_stage.sv:215``, the condition of the last quarter's
flip count held at 1), 98 and 103 at the slice were not traced.

