partition-eco-5
===============

The ECO revision (writeback skipped for converged codewords) built on the
routed base partition of ``partition-route-5`` with ``make eco
REVISION=eco`` on 6 threads, then its GDS and views, and the slice's ECO
revision from the frozen top of ``slice-route-5`` with the ECO partition's
views and GDS.

Patch
-----

``eco/writeback_skip.patch`` adds four registers to ``stc_decoder``
(``skip_writeback_front[1:0]`` and ``skip_writeback_a``/``_b``), which
carry the skip condition from the front end to the write stage, and ANDs
each codeword's flag into the D inputs of its two kept enable registers in
``stc_partition``. The slice bench passes 12 of 12 entries on the ECO
revision (``FIGURE cycles_per_block 296``), and the decoder, port and
partition unit benches pass with the ECO checks of ``eco/tests.patch``.

The ECO revision's synthesis gives 28,437 cells against 28,427. The netlist
diff compares the cones of both syntheses by function and finds exactly the
intended change::

    netlist_diff: 4 new registers, 4 changed endpoints
    netlist_diff: 38 gates copied, 4 new flops, 4 registers reconnected
    eco: 4 flops linked ahead of 3 scan flops, 2 inverters added
    eco: 44 cells added, 2 removed, 0 moved

===============================  ============================================
figure                           result
===============================  ============================================
cells added, removed, moved      44, 2, 0 (limit 200 added or moved)
nets routed again                85 given to the router
router violations by pass        737, 294, 274, 4, 1, 0 (5,368 s on 6 threads,
                                 beside two sign-off runs)
setup WNS after the ECO          +1.1 ps at SS, +54.5 ps at FF (base +1.2 ps)
hold WNS after the ECO           -12.4 ps at SS, -14.2 ps at FF, flow mode
                                 (base -0.0 ps)
===============================  ============================================

The hold misses are new, and lie on the scan links of the new registers.
The stage links each new register ahead of the nearest scan flop, and for
``skip_writeback_b`` and ``skip_writeback_front[1]`` that flop hangs on a
clock leaf about 35 ps later than their own::

    Startpoint: u_decoder.skip_writeback_b$_SDFFE_PN0P_
    Endpoint: u_decoder.g_sign_delay[10].stage_sign_row[22]$_DFF_P_
                                -14.24   slack (VIOLATED)

Sign-off
--------

``signoff run signoff/stc_partition_eco.toml`` on the ECO database before
its hold step::

    SIGNOFF FAIL stc_partition_eco (not signed off): 27 passed; failed:
    mutants, slack, record

=====================  ========================  ========================
item                   base (partition-route-5)  ECO revision
=====================  ========================  ========================
equivalence            6 of 6                    6 of 6, every point
                                                 proved (``equiv`` against
                                                 the ECO synthesis, and
                                                 ``rtl`` against the ECO RTL)
frozen                 not judged                5 of 5: outline, pins,
                                                 ports and clock tree kept
                                                 (the four new flops listed)
cells added, moved     not judged                44, 0 (goals of 200 met);
                                                 2 removed, 271 nets
                                                 rerouted
router violations      0                         0
DRC, LVS               0, pass                   0, pass
setup, SS              +1.25 ps                  +1.23 ps
hold, FF               +1.3 ps                   -14.2 ps (2 endpoints)
IR drop                0.431%                    0.431%
power, TT, workload    75.46 mW                  75.47 mW
placed cells           31,426                    31,468
=====================  ========================  ========================

``record`` failed because ``runs/signoff.csv`` had no rows for the ECO
configuration, which now holds this run's figures. ``mutants`` could not
run, because the ECO port bench reads the decoder's inputs by hierarchical
reference (``dut.u_decoder``), which the mutant builds do not resolve; the
bench itself passes on the RTL and on the netlist (``bench`` and ``gatesim``
pass). The power of both revisions comes from the same sustained workload, and
they differ by 0.01 mW at TT. Of the 75.5 mW, 65.6 mW is the register
files' power, which the analysis does not take from their write activity,
so the figure does not show what skipping a writeback saves.

Hold step
---------

The ECO stage now repairs hold on the routed ECO database
(``flow/eco/hold.tcl``): it added 3 hold buffers with every other cell
locked, took the wires off their nets and routed them again, on 8 threads. Its
detailed route left 125 violations after the first pass and was still in its
second pass after 40 minutes, at the end of this run's time, so the ECO
database in the table above is the one before the hold step, and no
database of the hold step was signed off.

Slice
-----

``signoff run signoff/stc_slice_eco.toml`` ran on the ECO partition before
its hold step, with the base top and the ECO partition's views and GDS. By
the end of this run's time it had passed lock, design, size, structure,
crossings, equivalence, parasitics, placement, corners, grid, bench,
constraints, clocks, exceptions, SDC, rtl, coverage and routing, and
failed slack and electrical with the base top's own misses (hold -17.4 ps
at SS on ``scan_in[1]`` into ``u_partition_0``, slew on 23 pins). Its
``frozen`` check could not run, because the configuration named the base
top's database both as the start and as the final layout; the ECO slice's
database is now a copy of the base top (``make route LEVEL=stc_slice
REVISION=eco``), which has not been judged. The run did not finish.
