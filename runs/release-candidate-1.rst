release-candidate-1
===================

The release 1.2 candidate was built on a clean clone of commit 6259c72,
with the locked files beside the clone from the start and ``build/``
empty. The stages ran one ``make`` target at a time, side by side where
they do not share a database: the partition (``make gds views``) from
06:25:29 to 07:54 UTC on 2026-12-26, then the top (``make gds``,
07:54:57 to 08:57) beside the ECO partition (``make gds views
REVISION=eco``, 08:06 to 08:42), then the ECO top (``make synth gds route
REVISION=eco``). Every flow stage ran at 8 threads and ``signoff`` at its
own thread counts. The clone was then brought to commit c7395f8, which
changes only the slice's crossing entries (``signoff/stc_slice.toml`` and
``signoff/stc_slice_eco.toml``) and no input of the build, and each level
was signed off with ``--record``, partitions first. The first candidate,
from commit 26e692c, was stopped in detailed routing (``reset-gate-1``).

.. image:: slice_candidate_1.png
   :width: 480

.. image:: partition_candidate_1.png
   :width: 240

Sign-off
--------

==========================  =========================  ===========================
level                       ``signoff run --record``   ``signoff run --release``
==========================  =========================  ===========================
``stc_partition``           SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed
``stc_partition_eco``       SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed
``stc_slice``               SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed
``stc_slice_eco``           SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed
==========================  =========================  ===========================

``record`` read not applicable in the first runs, because ``--record``
wrote the figures to ``runs/signoff.csv`` in place of comparing them. The
``--release`` runs, each in a folder of its own on the same databases from
commit 767141e, compared them and passed ``record``, so each counts one
check more.

=================================  ====================  ====================
figure                             base                  ECO
=================================  ====================  ====================
partition setup SS, hold FF        +5.18 ps, +3.02 ps    +4.66 ps, +1.72 ps
partition power, full window, TT   66.42 mW              57.70 mW
partition port skew                34.0 ps               34.3 ps
partition IR drop                  0.351%                0.294%
partition cells placed             31,612                31,651
top setup SS, hold FF              +6.84 ps, +3.60 ps    the same
slice power, full window, TT       294.36 mW             259.46 mW
top slew, port skew                283.9 ps, 25.9 ps     the same
top IR drop                        0.861%                0.876%
top cells placed                   12,678                the same
ECO cells                          41 added, 2 removed,  equivalence 6 of 6
                                   0 moved               proved
mutants, partition                 29 of 30, 16 of 20    29 of 30, 17 of 20
mutants, slice                     28 of 30, 15 of 20    28 of 30, 15 of 20
=================================  ====================  ====================

Against release 1.1 (``release-run-6``) the power is 0.03% higher at the
partition in both revisions and 0.11% and 0.12% higher at the slice, within
the 0.5% that the release allows. The top's setup slack fell from +45.63 ps
to +6.84 ps. Its worst path is now ``llr_data[97]`` into
``llr_ram_write_data[97]``, through seven hold buffers that the flow put on
that input for hold at FF.

Flow
----

==================================  =====================  =====================
stage                               partition              top
==================================  =====================  =====================
clock tree, setup and hold WNS      +0.4 ps, +4.6 ps       see the log
global route                        +0.2 ps, +1.7 ps       +12.1 ps, +4.8 ps
detailed route, extracted           -5.8 ps, -3.4 ps       +7.8 ps, -8.5 ps
routed repair, extracted            +5.1 ps, +2.8 ps       +7.5 ps, +3.0 ps
SLVT swaps in the routed repair     85 (release 1.1: 163)  none
reroute after the repair            attempt 1, 0 left      attempt 1, 0 left
==================================  =====================  =====================

The partition's setup lost 6.0 ps from global route to extraction, against
32.8 ps in ``release-run-6`` (``grt-match-1``). The top's routed repair met
its hold target in its first round, so no second round ran.

Hold buffers
------------

``flow/checks/hold_buffers.tcl`` on the final databases gives 1,585 in the
partition (release 1.1: 1,742) and 1,156 in the top (1,270). The ECO adds
none. By endpoint group, against the groups of ``release-run-6``:

=============================================  ======  ==============
partition group                                1.2     release 1.1
=============================================  ======  ==============
decoder's own registers                        690     1,111
decoder scan inputs                            149     210
ring and row exchange registers                198     185
load bus inputs                                308     117
SRAM inputs                                    15      9
other groups                                   225     110
total                                          1,585   1,742
=============================================  ======  ==============

The candidate's other groups are the ring outputs (130), the other units'
scan inputs (93) and the control inputs (2). The decoder's own registers
take 421 fewer, the gain of the shared leaf step (``decoder-leaf-1``). The
load bus inputs take 191 more. On the final database at FF, the load registers behind
``u_load_drain.u_load_gate_1`` are clocked at 181.2 ps
(``load_data_1[117]``), 40.6 ps after the register from which the input
budgets count (140.6 ps), while a load input's minimum delay is 30 ps, so
each such input needs about 26 ps of hold buffers; that one has five and
keeps +23.6 ps. Release 1.1's latency at those registers was not measured,
so why the count rose is not known. The candidate's 1,585 hold buffers
hold 115.6 um2 of the partition's 4,522.6 um2 of cells. The partition's
cell area is 4.5 um2 larger than release 1.1's and its power 0.02 mW
higher, so the buffers saved (about 11 um2 at this mean size) were taken
up by other changes, among them the reset hold's gates. Release 1.1's area
and power by cell group were not measured, so that split is not known.

The top's groups: LLR intake registers 754, SRAM inputs 308, load engine
scan 48, partition pins 20 (load bus 1, control 4, scan 15), other 26.

Own checks
----------

================================  ============================================
check                             result
================================  ============================================
scan shift                        8 of 8 chains (partition), 9 of 9 (slice),
                                  the same in the ECO revision
shift timing, FF hold             +3.2 ps (partition), +3.1 ps (slice)
four-state power-up               pass
floorplan, SLVT share, chains     pass at both levels; SLVT 0.85% of the
                                  partition, 0.80% of the whole slice
write mask structure              pass
ECO skip bench                    pass
shared clock gate nets            pass (10 gates in 2 groups)
flat timing                       FLAT PASS, setup +6.8 ps SS, hold +1.5 ps
                                  FF (inside P0, ``stat_flips[2]`` into the
                                  decoder's value stage 6)
random starts                     0 of 100 on each of the four partition
                                  netlists (``random-starts-1``)
================================  ============================================

Not checked
-----------

This is not the release build: its stages were run target by target and
side by side, not by one ``make signoff``, and the release figures come
from that run of the tagged commit. ``make handoff`` was run on these
databases as a trial: it wrote the GDS, LEF, Liberty at three corners,
netlist, SPEF, both modes' SDC, manifest and README of each level and
revision in about five minutes. The release's hand-off views come from
the release build.
