release-run-6
=============

Release 1.1's build: one ``make signoff`` on an unmodified clean clone of
commit daff673 (tag ``release-1.1``), started with no ``build/`` at
2026-12-25 22:00:25 UTC and ended at 2026-12-26 01:55:07 UTC with exit status 2, which make gave
for the four sign-off targets below.
Every stage of the flow ran at 8 threads (``thread_count`` in
``flow/stc_partition/settings.tcl`` and ``flow/stc_slice/settings.tcl``),
the ECO stage and the own checks at the thread counts of their scripts, and
``signoff`` at its own. No file of the clone was changed during the run.
Sign-off's lock check needs the locked files beside the checkout, and
they were placed there after the partition's sign-off, which therefore
reads ``lock`` as not applicable. Wall time was 235 minutes.

The run's own sign-off verdicts were FAIL at every level. The partitions
failed ``record``, because ``runs/signoff.csv`` still held release 1.0's
figures (power 75.71 mW against 66.40 mW, wire length), and the tops
failed ``levels`` on their partition's FAIL and ``record`` on the same
kind of change. Each level was then run again on the same databases with
``--record``, which refreshed ``runs/signoff.csv`` (section Record runs).

Partition
---------

The flow's figures repeat those of the trial with the balance fix
(``partition-gates``, trial 4) at the same thread count::

    place: WNS -0.2 ps, TNS -0.2 ps
    cts: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 4.6 ps
    global_route: setup WNS -1.3 ps, TNS -1.3 ps, hold WNS 3.9 ps
    detail_route: setup WNS -34.1 ps, TNS -128.6 ps, hold WNS 1.0 ps (extracted)
    route: routed in attempt 1, 0 nets with violations left
    eco_timing: 163 cells swapped to SLVT, setup WNS 5.4 ps, hold WNS 3.0 ps
    check_route: 0 violations, 543 markers not repeated, after 395 s

Sign-off::

    OPEN  gatesim      14 of 24 items passed, 393 s
        fail synth/test=workload: fails from seed2: %Error: fakeregfile_64x64.sv:48: Assertion failed in
        stc_partition_bench.slice.dut.u_partition_3.u_u_bank_a1.u_macro: ... read and write of address 20 in one cycle
    FAIL  record       13 of 15 items passed, 0 s
    SIGNOFF FAIL stc_partition (not signed off): 26 passed; failed: record; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The gate-level simulation failed on the synthesized netlist from its
second random start in the ten slice bench runs, the failure listed in
``signoff/pending`` (``gatesim-standin``). The final netlist passed from
every start. The own check that stands in passed 48 of 48 runs on this
build's two netlists::

    gatesim: 48 of 48 runs passed on synth, final from zeros and ones in 332 s

.. image:: partition_release_6.png
   :width: 400

ECO partition
-------------

::

    eco: 52 cells added, 2 removed, 0 moved
    eco: slow setup WNS 4.5 ps, hold WNS 6.6 ps (extracted)
    eco: fast setup WNS 55.6 ps, hold WNS 3.1 ps (extracted)
    eco: hold met, no buffers added
    SIGNOFF FAIL stc_partition_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed, gate-level simulation included (24 of
24 runs from every start). Equivalence proved 4,770 registers' next
states, 329 outputs and 1,152 macro inputs against the patched RTL's
netlist, and ``frozen`` found no change to the outline, pins, ports or
clock tree. Setup +4.51 ps at SS, hold +3.11 ps at FF, worst slew
288.8 ps, port skew 20.9 ps, IR drop 0.294%, power 57.68 mW, mutants 29 of
30 and 17 of 20. ``route-check`` reported 0 violations (538 markers of the
windows, none repeated).

Top
---

::

    cts: setup WNS 2.8 ps, TNS 0.0 ps, hold WNS 4.8 ps
    global_route: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 4.9 ps
    wrap_guides: 1014 of 1040 wrap stages given M6 and M7 guides, share 0.9 of the free tracks
    detail_route: setup WNS 38.1 ps, TNS 0.0 ps, hold WNS -11.4 ps (extracted)
    eco_timing: 204 cells added in all, 546 nets to route again
    route: routed in attempt 1, 0 nets with violations left
    eco_timing: setup WNS 47.8 ps, TNS 0.0 ps, hold WNS -6.0 ps (extracted)
    check_route: 0 violations, 236 markers not repeated, after 279 s

The routed repair's reroute ended in its first attempt, without the pin
access stop of the trials. The flow's own hold figure (-6.0 ps) reads the
partition views' hold times raised by a tenth, and sign-off, which takes
the views as written, gives +3.8 ps at FF. Sign-off::

    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       12 of 16 items passed, 0 s
        fail cell_area_um2: 1919.6, recorded as 2013 (within 40.3)
        fail power_mw: 294.04, recorded as 341.88 (within 6.84)
        fail setup_slack_ns: 0.04563, recorded as 0.003595 (within 0.0178)
        fail wire_length_um: 3.2456e+05, recorded as 3.3133e+05 (within 6.63e+03)
    SIGNOFF FAIL stc_slice (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The worst slew is 263.6 ps at ``place1798/Y`` (limit 320 ps), so the
margin of 30% in the top's routed repair closed the trial's slew miss.

.. image:: slice_release_6.png
   :width: 600

ECO top
-------

The ECO top is the base top's database with the ECO partition's views and
GDS. Its sign-off passed every check but ``levels`` (the ECO partition's
FAIL on ``record``) and ``record`` (power 259.14 mW against 341.91 mW,
area, setup and wire length)::

    SIGNOFF FAIL stc_slice_eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

``frozen`` found no change to the netlist, placement, clock tree, pins,
pin order or outline of the base top. Setup +45.63 ps at SS and hold
+3.80 ps at FF, as in the base top, power 259.14 mW.

Figures
-------

=================================  ====================  ====================
figure (sign-off)                  base                  ECO
=================================  ====================  ====================
partition setup at SS, hold at FF  +5.12 ps, +3.10 ps    +4.51 ps, +3.11 ps
partition port skew, clock slew    21.2 ps, 33.9 ps      20.9 ps, 33.9 ps
partition IR drop, worst rail      0.351% (2.46 mV)      0.294% (2.06 mV)
partition power, full window, TT   66.40 mW              57.68 mW
partition cells placed, SLVT       31,858, 0.63%         31,908
partition hold buffers             1,742                 as base, none added
top setup at SS, hold at FF        +45.63 ps, +3.80 ps   +45.63 ps, +3.80 ps
top worst slew, port skew          263.6 ps, 19.1 ps     263.6 ps, 19.1 ps
top IR drop, VDD and VSS           0.887%, 0.714%        0.887%, 0.715%
slice power, full window, TT       294.04 mW             259.14 mW
top cells placed, hold buffers     12,599, 1,270         the same
mutants, partition and slice       29/30 17/20, 28/30    29/30 17/20, 28/30
                                   16/20                 16/20
=================================  ====================  ====================

The top's hold buffers by group (``flow/checks/hold_buffers.tcl``): load
bus 154, control 9, scan 73, SRAM inputs 377, LLR intake registers 653,
drain collector 4. The partition's: decoder registers 1,111, decoder scan
210, ring and row exchange 185, load bus 117, SRAM inputs 9, other 110.

The macro pin report (``flow/reports/macro_pins.tcl``, flow constraints,
one extraction) on the routed partitions gives setup into the register
files +43.64 ps at SS (ECO +45.12 ps), hold into them +11.07 ps at FF (ECO
+10.39 ps), and setup at the gate enables +67.89 ps at SS. The macro clock
pins lie at 263.4 to 269.4 ps at SS and 158.7 to 163.0 ps at FF.

Own checks
----------

===============================  =========================================
check                            result
===============================  =========================================
memory clock gates (after CTS)   pass, 16 macro clock pins each behind
                                 its own gate
route-check                      0 violations at both levels and the ECO
                                 partition
scan shift simulation            8 of 8 chains (partition), 9 of 9 (slice)
shift timing (scan_en free)      passes at both levels: FF hold +3.0 ps
                                 (partition), +3.4 ps (slice); 0 scan
                                 registers whose SI has no timed path
four-state power-up              passes
floorplan and SLVT share         pass at both levels (partition 0.63%)
scan chain targets               pass at both levels
write-mask structure             passes
flat timing                      FLAT PASS: func SS setup +4.7 ps, hold
                                 +15.8 ps; func FF hold +2.6 ps, setup
                                 +214.8 ps; shift passes
ECO partition skip bench         passes
ECO scan shift                   8 of 8 (partition), 9 of 9 (slice)
===============================  =========================================

``tests/gates/run_write_clocks.sh`` ran after the build on its routed
partition netlists, with seeds 1 to 3, and counted 6,910.83 register file
write clock edges a block in the base revision and 3,463.50 in the ECO
revision, equal to each revision's RTL, as in ``gate-write-clocks``::

    write_clocks: netlist counts and hd_ output equal the RTL's in both revisions, ECO below base, seeds 1 2 3

The own gate-level check (``make check-gatesim``), which is not part of
the tagged commit, ran after the build from a later commit on this
build's partition netlists and passed 48 of 48 runs
(``gatesim-standin``).

Record runs
-----------

Each level was signed off again with ``--record`` in a checkout of a later
commit whose ``build/`` links to this build's databases, and whose sign-off
configurations, limits and pending list equal the tag's but for the
wording of the gatesim row. The partitions ran first, so that the tops'
``levels`` read their new runs::

    SIGNOFF OPEN stc_partition (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN stc_slice (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS stc_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stc_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Those runs refreshed every level's rows of ``runs/signoff.csv``. The ECO
revision is signed off at both levels. The base revision is open on the
partition's gate-level simulation only, a tool item (README, Open items).
``signoff run --release`` was not run, because a level is open.

Not checked
-----------

The own gate-level check does not cover random starts. ``make handoff``
was not run for release 1.1. The top's flow reports hold at -6.0 ps on
the views' raised hold times, which sign-off does not use, and the flat
run's FF hold (+2.6 ps) is the figure that covers the partitions' insides.
The partition's decoder hold buffers are not reduced (``decoder-hold``).
