reset-gate-1
============

Commit 0fb374c ANDed every reset hold register's output with its clear, so
that the hold is low from time zero in simulation as well. The first
release 1.2 candidate partition was built from commit 26e692c with that
gate and stopped in detailed routing, because the gate put the partition's
``rst_n`` input ahead of every memory enable.

What the reports showed
-----------------------

At the clock tree the worst setup path already started at ``rst_n``, and at
global route it missed by 85.2 ps (``build/stc_partition/reports/grt_setup.rpt``)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_write_gate_a23.u_icg
              (rising clock gating-check end-point clocked by clk)
                            550.00  862.41 v input external delay
       3   13.33   15.50   21.23  893.65 v input4798/Y (BUFx12f_ASAP7_75t_SL)
       2    3.37   14.08   36.65  930.30 v _33811_/Y (AND2x4_ASAP7_75t_SL)
       4   30.06   11.87   21.33  951.63 v place3847/Y (BUFx16f_ASAP7_75t_SL)
       2    2.79   27.57  117.86 1069.49 v _34164_/Y (OA21x2_ASAP7_75t_SL)
       1    1.98   15.94   29.08 1098.57 v _34297_/Y (OR2x2_ASAP7_75t_SL)
                                 -85.20   slack (VIOLATED)

=====================  ==============  ================
stage                  setup WNS (ps)  setup TNS (ps)
=====================  ==============  ================
clock tree             -16.8           -64.8
global route           -85.2           -510.3
=====================  ==============  ================

The partition keeps 338.9 ps of a cycle for an input (specification,
section Port timing), and the gate's fan-out to the eight memory clock gates
and the register files' enables spans the partition. In the first trial, which
had the hold register without the gate, the same falling edge reached the
enables only through the register's clear arc, which timing does not
follow, and the partition met timing.

Fix
---

Only the top's hold register is gated, in ``stc_slice``. The partitions'
``rst_n`` is that gated level, so it is low from time zero in every
simulation, and a partition's own hold register needs no gate in the
netlists that the gate-level simulation runs, because the cells' models
apply a clear that is active from the start (``signoff help function``,
section gatesim, and the models that it writes). At the top ``rst_n`` is an
asynchronous input bounded to one cycle, and the gate lies inside that
bound.

Result
------

The next candidate (``release-candidate-1``, commit 6259c72) read +0.2 ps
at the partition's global route, and ``rst_n`` no longer starts a setup
path there. At the top the gate's loads, the four memory clock gates, the
six SRAM enables and the four partitions' ``rst_n``, failed ``crossings``
on its global route database until the slice's configuration named them in
an entry of their own (commit c7395f8). The top then signed off with the
gate, and its worst path from ``rst_n`` keeps 412.2 ps of its one-cycle
bound at SS.

Not checked
-----------

The gated partition was not routed, and the top with the gate was not built
in this run.
