apb-presetn-1
=============

In release 1.2 the APB core cleared its read data and error with the
rest of its registers when the synchronized ``presetn`` reached ``clk``.
The target on ``pclk`` takes these fields two ``pclk`` edges after the
acknowledge toggles, and its own reset acts only at the second edge after
``presetn`` falls. When ``presetn`` alone fell after the acknowledge had
passed the first synchronizer stage, the target completed the access with
the cleared fields, and a bus master that holds the access until the
second edge after the fall took that completion. Commit 299a0d2 takes both
fields out of the reset and changes them only at the edge at which the
acknowledge toggles (review row U1).

Test
----

``tb/stc_apb_reset_tb.sv`` holds the slice with ``rst_n`` high, starts a
read of ``ID`` and a write to ``ID``, and drops ``presetn`` for 4 ``pclk``
cycles at 260 offsets from 19.875 ns before to 44.875 ns after the first
edge R of the access phase, in 0.25 ns steps. Its master keeps the access
until the second ``pclk`` edge after the fall, and every completion is
checked against the access table. ``tests/unit/run_apb_reset.sh`` built
and ran it on the release 1.2 RTL (``UNIT_RTL`` pointing at a copy of
``rtl/`` at commit a4d0725) and on the fixed RTL:

==================  ========================  ========================
trials of 260       release 1.2 RTL           fixed RTL
==================  ========================  ========================
read of ``ID``      100 completed, 31 wrong   100 completed, 0 wrong
write to ``ID``     100 completed, 32 wrong   100 completed, 0 wrong
verdict             BENCH FAIL, 63 failures   BENCH PASS
==================  ========================  ========================

The wrong completions lie at falls from R + 20.125 ns to R + 28.125 ns::

    BENCH FAIL read of ID with presetn falling at R+20125 ps: completed with prdata 0x00000000 pslverr 0, expected prdata 0x53544331 pslverr 0
    BENCH FAIL write to ID with presetn falling at R+20125 ps: completed with prdata 0x00000000 pslverr 0, expected prdata 0x00000000 pslverr 1

In both versions every access with a fall from R + 20.125 ns on completed,
and every access with an earlier fall was abandoned. One run takes about
1.4 s. The first version of the bench forked the ``presetn`` pulse inside
a task, which sign-off's coverage build of Verilator could not compile
(``__Vfork_3__sync`` was not declared), so the pulse runs in a process of
its own.

With the bench as an extra bench of the slice configuration, ``signoff run
--only lock,design,bench,coverage,mutants`` passed: coverage 100% of lines
and 99.8% of branches, mutants 28 of 30 and 16 of 20.

Top
---

The top was built from commit 299a0d2 on release 1.2's routed partition,
copied from ``release-run-7``'s build, since the partition's RTL, flow and
layout do not change. ``make gds LEVEL=stc_slice`` ran at 8 threads from
19:05:36 to 20:26:03 UTC, beside the release build::

    synth: 9880 3.48E+03 cells
    place: WNS 125.1 ps, TNS 0.0 ps
    cts: setup WNS 32.2 ps, TNS 0.0 ps, hold WNS 4.9 ps
    global_route: setup WNS 24.3 ps, TNS 0.0 ps, hold WNS 5.0 ps
    detail_route: setup WNS 12.7 ps, TNS 0.0 ps, hold WNS -16.6 ps (extracted)
    eco_timing: 142 cells added in all, 399 nets to route again
    route: routed in attempt 1, 0 nets with violations left
    eco_timing: setup WNS 12.1 ps, TNS 0.0 ps, hold WNS 2.8 ps (extracted)
    check_route: 0 violations, 250 markers not repeated, after 428 s

The routed repair met its hold target in its first round.

.. image:: slice_apb_presetn_1.png
   :width: 480

The first sign-off failed only ``levels``, because the partition's bench
holds ``rtl/stc_apb_core.sv``::

    fail stc_partition: build/signoff/stc_partition/report.json says PASS, but changed since: rtl/stc_apb_core.sv

The partition was signed off again on the same database in this tree
(``SIGNOFF PASS``, 29 passed), and then the top with ``--record``::

    SIGNOFF PASS stc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ====================  ====================
figure                             release 1.2           fixed top
=================================  ====================  ====================
top setup SS, hold FF              +6.84 ps, +3.60 ps    +13.01 ps, +3.55 ps
slice power, full window, TT       294.36 mW             294.22 mW
top slew                           283.9 ps              268.6 ps
top port skew                      25.9 ps               14.7 ps
top IR drop                        0.861%                0.829%
top cells, synthesized and placed  9,894 and 12,678      9,870 and 12,748
top hold buffers                   1,156                 1,327
mutants, slice                     28 of 30, 15 of 20    28 of 30, 15 of 20
=================================  ====================  ====================

The worst setup path is still ``llr_data[97]`` into
``llr_ram_write_data[97]``. ``flow/checks/hold_buffers.tcl`` on both final
databases gives the top's hold buffers by endpoint group:

==============================  ===========  =========
group                           release 1.2  fixed top
==============================  ===========  =========
LLR intake registers            754          652
SRAM inputs                     308          466
load engine registers           6            53
partition pins, load bus        1            41
partition pins, control         4            27
scan inputs                     79           85
drain collector registers       4            3
total                           1,156        1,327
added by the routed repair      35           100
==============================  ===========  =========

None of these endpoints is in the APB core, so the shift comes from the
new placement and clock tree, but which step moved it was not traced.

``crossings`` passed 8 of 8 with the narrowed shift entry for ``rst_n``.
It notes that mode shift "only shifts scan chains, and was not searched",
so sign-off does not match the shift entry against the netlist. A fan-out
trace from ``rst_n`` on the final database, through combinational cells
to the first register, macro or block pin, found 16 endpoints: the reset
hold register's clear, the four memory clock gates' ``ENA``, the six SRAMs'
``ce_in``, the four partitions' ``rst_n`` and the ``D`` pin of the core
reset synchronizer's first stage, which its scan flop's mux cuts in shift.
The entry names the first 15.

Own checks on the fixed base top, ``make -k check-scan-stc_slice
check-shift-timing-stc_slice check-xstate check-targets-stc_slice
check-flat``, all passed:

================================  ============================================
check                             result
================================  ============================================
scan shift                        9 of 9 chains (slice)
shift timing, FF hold             +2.8 ps (slice)
four-state power-up               pass
floorplan, SLVT share, chains     pass; SLVT 0.80% of the whole slice
flat timing                       FLAT PASS: func SS setup +10.3 ps, func FF
                                  hold +1.0 ps (release 1.2: +6.8, +1.5 ps)
================================  ============================================

ECO top
-------

The ECO revision's top (``make synth gds route LEVEL=stc_slice
REVISION=eco``) was built from this top's database and release 1.2's ECO
partition, copied from ``release-run-7``'s build with the ECO tree's copy
of ``stc_apb_core.sv`` replaced by the fixed file, which the ECO patch
does not touch. The ECO partition was signed off again in this tree for
``levels`` (``SIGNOFF PASS``, 30 passed), and then the ECO top with
``--record``::

    SIGNOFF PASS stc_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` (6 of 6), ``equiv`` (6 of 6) and ``crossings`` (8 of 8)
passed. Power 259.32 mW (release 1.2: 259.46 mW), setup +13.01 ps and
hold +3.55 ps as in the base top, IR drop 0.844% (0.876%).

The ECO revision's own checks, ``make signoff-eco-checks``, then ran on the
netlists of the databases that ``stc_slice_eco`` was signed off with: the
fixed top's ``build/stc_slice/final.v`` (the ECO top's ``final.odb`` is
byte for byte the base top's) and the ECO partition's
``build/eco/stc_partition/final.v``. It took 6 minutes and exited with
status 0::

    run_partition_skip: PASS
    8 chains passed, 0 failed
    SCAN PASS
    9 chains passed, 0 failed
    SCAN PASS

================================  ============================================
check                             result
================================  ============================================
skip bench, patched RTL           pass, 4 seeds
scan shift, ECO partition         8 of 8 chains, 4,762 scan flops
scan shift, ECO slice             9 of 9 chains, 21,742 scan flops
================================  ============================================

The skip bench and the partition's scan shift read inputs that the fix did
not change and ran again with the rest of the target.

Not checked
-----------

The bench sweeps the fall against one phase of ``clk`` to ``pclk`` per
offset. The phase drifts from trial to trial but is not swept, and the
faulty RTL's window edge at R + 28 ns came out ragged (the write failed
at R + 28.125 ns but not at R + 27.875 ns). It reads only ``ID``. The
point at which an access is abandoned comes from the bench's model of the
master's own reset synchronizer, and what the slice drives after the
master has dropped ``apb_psel`` is not checked. Its wait-state check
holds only while five ``clk`` periods are shorter than one ``pclk``
period. Gate-level simulation of the bench is not run, because sign-off
runs an extra bench only in coverage and mutants, not in ``bench`` or
``gatesim``.
