hold-buffers-1
==============

The release-1.0 build (``release-run-5``) holds 1,506 hold buffers in each
partition and 2,533 in the top, 18% of the 13,920 standard cells of the
top's final layout. Each
was traced to the endpoints that it feeds with ``flow/checks/hold_buffers.tcl``
on that build's databases, and the stages before hold repair were rebuilt
from its ``placed.odb`` of both levels with the flow's own ``cts.tcl`` and
``global_route.tcl`` at 4 threads. The rebuilt stages match the release to
the buffer (1,373 and 121 in the partition, 2,187 and 47 in the top), so
the repair's misses before any buffer went in were read from a database
written just ahead of ``repair_timing -hold``.

Counts
------

You count a level's buffers by running the check on its database::

    LEVEL=stc_slice CHECK_DB=build/stc_slice/final.odb openroad -no_init -exit flow/checks/hold_buffers.tcl

A buffer goes to the group of its endpoints nearest the boundary, in the
order partition pins and ports, SRAM inputs, scan inputs, own registers. A
register behind a level input port counts with that port's group. The
stage is that of the first stage database beside the checked one that holds
the buffer.

Partition (``release-run-5``, ``final.odb``):

=================  =======================  =====  ============  ======  =====
group              unit                     CTS    global route  routed  total
=================  =======================  =====  ============  ======  =====
load bus           input ports              98     1             0       99
control            input ports              2      0             0       2
ring               input ports              125    1             0       126
ring               output ports             5      10            0       15
scan               decoder                  171    11            1       183
scan               other units              58     8             0       66
SRAM inputs        register files           121    15            1       137
own registers      decoder                  689    56            9       754
own registers      ring and row exchange    97     19            0       116
own registers      load and drain           7      0             1       8
total                                       1,373  121           12      1,506
=================  =======================  =====  ============  ======  =====

Top (``release-run-5``, ``final.odb``):

=================  =======================  =====  ============  ======  =====
group              unit                     CTS    global route  routed  total
=================  =======================  =====  ============  ======  =====
load bus           partition pins           247    0             196     443
control            partition pins           15     0             41      56
scan               partition pins           21     0             23      44
scan               load engine              387    23            13      423
scan               other units              137    17            14      168
SRAM inputs        intake and output SRAMs  558    6             12      576
own registers      LLR intake               804    0             0       804
own registers      drain collector          18     0             0       18
own registers      load engine              0      1             0       1
total                                       2,187  47            299     2,533
=================  =======================  =====  ============  ======  =====

No buffer feeds a drain endpoint at either level.

Causes
------

Before repair at the clock tree, 1,301 partition endpoints and 1,144 top
endpoints were within the 5 ps hold margin (the resizer reported 1,301 and
1,141). The figures below are the means over those endpoints, at the
corner where each missed. The capture clock is late-derated and the launch
clock early-derated, with common path pessimism removed.

=====  ======================  =========  ======  ==============  =========
level  group                   endpoints  corner  capture-launch  hold time
=====  ======================  =========  ======  ==============  =========
part.  decoder registers       688        FF      +25.4 ps        5.3 ps
part.  decoder scan            125        FF      +26.5 ps        5.7 ps
part.  register files          117        FF      +38.6 ps        50.0 ps
part.  ring inputs             124        SS      n/a             6.7 ps
part.  load bus inputs         80         SS      n/a             4.8 ps
top    LLR intake              128        SS      +82.7 ps        6.0 ps
top    SRAM inputs             362        FF      +50.2 ps        50.0 ps
top    scan                    514        FF      +37.0 ps        6.4 ps
top    load bus pins           97         FF      n/a             165.8 ps
=====  ======================  =========  ======  ==============  =========

The top's load bus and control pins miss through the flow view's raise of
the partition views' hold times by a quarter (``constraints/stc_slice.sdc``,
``set_timing_derate -cell_check -early 1.25``). The fast view gives 118.4 to
133.8 ps at the load pins, so the quarter adds 30 to 33 ps. Without it none
of the 97 load bus and 10 control endpoints would have missed, and with a
tenth 47 and none. Flat timing of ``release-run-5`` at FF, on the repaired
layout, still found 29.4 ps (load) and 27.8 ps (control) of hold slack into
P0, the nearest partition, and more in the others.

The top's scan misses are shift paths between registers on different clock
leaves: all 514 at FF crossed leaves, 37 ps of clock apart on average.
Placement threads the top's share of each chain in a serpentine band, and
the reordering by leaf that the partition runs at the clock tree is not
set for the top.

The LLR intake registers take ``llr_data`` with a minimum input delay of
0.0 ps, counted from the register nearest the mean clock arrival. That
reference pin's early arrival and the capture register's late arrival
share no clock path in the timer, so the 5% derates count over the whole
latency: the input data reached the 128 ``llr_ram_write_data`` registers at
415.9 ps after the clock edge, against a capture clock of 498.6 ps on
average at SS (254.0 against 312.0 ps at FF). The budget
is the specification's (the SDC's minimum may be at most 0.0 ps), so the
fix there is the capture clock.

The SRAMs of both levels take their clock from a buffer beside a register
leaf, driven from the leaf's input, and the register files also pass a
write clock gate. Their clock pins come 38.6 ps (partition) and 50.2 ps
(top) after the registers that launch their write data, against the
macros' 50 ps hold time.

The partition's decoder registers miss on stage-to-stage shift paths
between clock gate branches (``g_value[4]`` to ``g_value[5]``, 171 paths, and
``g_value[5]`` to ``g_value[6]``, 160). The gate balance at the tree only
delays early gates, so ``g_value[6]``, the result gate and the list
selection gate stayed 15 to 17 ps behind the ungated registers at SS
(310.5, 310.2 and 312.4 against 295.7 ps). The partition's ring and load
inputs are clocked 8 to 11 ps after the mean arrival (the ring input leaves
are delayed for setup), against minimum budgets of 45 ps and 30 ps.

Trials
------

Each trial ran ``cts.tcl`` and ``global_route.tcl`` from ``release-run-5``'s
placed database of the level, at 4 threads (2 for the first two trials),
with ``release-run-5``'s partition views at the top. Figures are from the
stage logs and the check on each ``grt.odb``.

The hold buffers are those in ``grt.odb``, of which the clock tree's are in
the last column.

===========================  =========  =========  ==========  =========  ========  ==========
build (global route)         level      hold bufs  area (um2)  setup WNS  hold WNS  clock tree
===========================  =========  =========  ==========  =========  ========  ==========
release-1.0 (rebuilt)        top        2,234      56,173      +31.4 ps   +5.0 ps   2,187
raise of a tenth             top        2,045      56,160      +9.2 ps    +5.0 ps   2,002
top chains by leaf           top        1,716      56,136      +31.2 ps   +5.2 ps   1,705
both                         top        1,526      56,123      +32.6 ps   +5.1 ps   1,515
release-1.0 (rebuilt)        partition  1,494      6,391       +2.6 ps    +4.7 ps   1,373
late gates lifted one level  partition  1,492      6,390       +0.2 ps    +4.8 ps   1,355
===========================  =========  =========  ==========  =========  ========  ==========

With both changes the top's global route holds 12,908 standard cells
(13,614 rebuilt from release-1.0). The partition, built with the changed ``cts.tcl``,
came out as before (1,373 and 121 hold buffers, setup +2.6 ps).

With both top changes the load bus kept 78 buffers at the tree (was 247),
the control pins none (15), the partitions' scan inputs 6 (21) and the
top's own shift paths 52 (564). The LLR intake (810) and SRAM inputs (559)
were left as they were. The reordering reported::

    cts: scan chain 0, 330 registers on 21 leaves
    cts: scan chain 8, 53 registers on 4 leaves
    cts: 11 buffers left without loads removed

Lifting the four late gates in the partition cut the decoder's buffers
from 745 to 617, but the lower mean arrival moved the port reference
earlier, and the ring inputs went from 126 to 231 and the load inputs from
99 to 116. A first version that lifted gates again against the lowered
mean took the load gates early and added 240 register file buffers. The
lift is not part of the fix.

Not checked
-----------

The trials stopped at global route. Detailed route, the routed repair
(which added 196 load bus and 41 control buffers in the release), sign-off
and flat timing were not run on them, so the hold slack that flat timing
keeps at the partition inputs with a tenth is an estimate (about 9 ps into
P0, from 29.4 ps less 18 to 20 ps). The reordered top chains were not
checked by the scan chain and shift timing checks, nor by scan simulation.
The clock of the LLR intake registers and of the SRAMs was not moved.
