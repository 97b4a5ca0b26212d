signoff-first
=============

The first whole ``signoff run`` of both levels, on the databases of
``partition-route`` and ``slice-route``, with ``--record``. Both ran side by
side on this machine. ``runs/signoff.csv`` holds their recorded figures.

Partition
---------

``signoff run signoff/stc_partition.toml`` ended so::

    SIGNOFF FAIL stc_partition (not signed off): 18 passed; failed: gatesim,
    structure, routing, ir, drc, lvs, slack, clocks, electrical

=================  ======  =====================================================
check              result  figure or first finding
=================  ======  =====================================================
bench, coverage    pass    15 of 15 items, 100% of lines and branches
mutants            pass    27 of 30, 14 of 20 (one more proved equivalent)
gatesim            fail    the slice bench's RTL assertion ``buffer_conflict``
                           fires from the seed3 and all-ones starts, before
                           reset has acted, in all 12 runs on both netlists
equiv, rtl         pass    the final netlist equals the synthesized one and the
                           RTL
structure          fail    ``ring_prev_rd_valid`` is not read (only an RTL
                           assertion reads it)
placement, grid    pass    33,398 cells, 57.2% utilization
routing            fail    4,217 router violations, 608 shorts
drc                fail    365 deck violations (M4 bends and spacing, V3, V4)
lvs                fail    292 shorts
power              pass    74.9 mW at TT on the workload, 65.6 mW of it in the
                           register files' Liberty power
ir                 fail    1.079% on VSS, 0.912% on VDD (limit 0.5%)
slack              fail    setup -38.0 ps at SS (19 endpoints), hold -48.3 ps at
                           FF (661 endpoints at the load inputs)
clocks             fail    port skew 72.2 ps at SS (limit 44.4 ps), clock slew
                           82.7 ps at TT on 10 pins (limit 60 ps)
electrical         fail    slew 363.7 ps on 23 pins at SS (limit 320 ps)
sdc, constrained,  pass
exceptions,
crossings
=================  ======  =====================================================

Slice
-----

``signoff run signoff/stc_slice.toml`` timed the top with the views of the
routed partition.

=================  ======  =====================================================
check              result  figure or first finding
=================  ======  =====================================================
bench, coverage    pass    16 of 16 items, 100% of lines and branches
mutants            pass    29 of 30, 18 of 20
gatesim            fail    the partitions' RTL assertion on the read-to-writeback
                           latency fires from every random and the all-ones
                           start, before reset has acted, in all 12 runs on
                           both netlists
equiv, rtl         pass
structure          fail    32 unread inputs: ``apb_paddr[1:0]`` and
                           ``apb_pwdata[31:2]``
placement, grid    pass
routing            fail    205 router violations, cut spacing and shorts
lvs                fail    13 shorts
power, ir          pass    39.3 mW, drop 1.028% (limit 1.5%), an estimate
                           with the SRAMs and partitions at their Liberty power
slack              fail    setup -251.3 ps at SS on the wrap link (4
                           endpoints), hold -37.2 ps at FF on the partitions'
                           ``stat_flips`` outputs (52 endpoints)
clocks             pass    16 of 16 items
electrical         fail    slew 565.2 ps on 29 pins at SS, at the wrap link's
                           repeaters (limit 320 ps)
sdc, constrained,  pass
exceptions,
crossings
drc                fail    478 deck violations (M4 bends and spacing, V4 spacing)
levels             fail    no passing run of the partition on this GDS
goals              pass    296 cycles per block (at most 300)
=================  ======  =====================================================

The run ended so::

    SIGNOFF FAIL stc_slice (not signed off): 21 passed; failed: gatesim,
    structure, routing, drc, lvs, slack, electrical, levels

The drop was 1.026% on VDD and 1.028% on VSS, at the intake SRAM
``u_llr_ram_3``, against the top's share of 1.5%, and the top drew 39.3 mW
at TT on the workload. ``signoff`` gives the die area as 98,814 um2, the
bounding box of the L, whose own area is 68,563 um2.

The wrap link misses because most of its bits cross the 400 um from P3 to
P0 through one or two repeaters, with slews of 0.5 ns at their inputs.
The flow's repair did not rebuffer these nets after the global route, and
the cause is open.

Causes and next steps
---------------------

The routing, DRC and LVS failures at both levels come from stopping the
detailed router after three passes. The hold misses come from leaving hold
to the tree's repair: the load and ring inputs have a hold budget of 0 ps,
and the clock latencies after routing moved by up to 50 ps. Both need a
repair on the routed database, as a scripted stage, before the next sign-off.

The gate-level simulations fail on the RTL assertions of units that
``signoff`` simulates as RTL around the netlist under test. From a random
start, the reset guard of an assertion is itself a random register until
the first reset edge, so the assertion fires on registers that reset has
not yet cleared. The assertions must be armed only after a reset has been
seen.

The partition's drop of 1.08% comes mainly from the register files, whose
Liberty power (65.6 mW) is far above the 2.0 mW that the specification
gives for each, so the figure is an estimate that overstates the drop.

Not judged here: antennas (the kit has no antenna rules), the ECO (not
built), and faults (none listed).
