flat-view-1
===========

The partition's drain outputs were traced path by path on release 1.0's
databases (``release-run-5``): the routed partition and top, sign-off's
extractions and the partition's fast and slow views. Three kinds of
OpenROAD or OpenSTA session were run in func mode, one corner each, on 1 or
2 threads. The first times the top on the partition's view, as sign-off
does. The second times the slice flat, as ``flow/flat/run.sh`` does. The
third times the partition alone in the session that ``flow/views.tcl`` sets
up. Each took the worst setup and hold path through every one of the 256
drain pins (64 on each copy). The top session gives sign-off's slack on
every drain endpoint to 0.001 ps, and the flat session gives the drain hops
of the flat run of ``release-run-5`` (hold +47.0 ps at FF from P1).

Cause
-----

At FF, hold from P1's ``drain_data[48]``, the bit that failed the top's
sign-off in ``release-run-3``, reads 75.14 ps on the view and 57.15 ps
flat. Over the 256 drain paths the view reads 12.8 to 22.7 ps more (most on
P1's ``drain_data[59]``), and the least flat slack is P1's
``drain_data[0]`` with 47.00 ps (65.94 ps on the view). The capture side is
the same in both (required time 279.31 ps, no reconvergence pessimism,
because the launch and capture clocks part at the ``clk`` port). The
difference lies between the top's clock buffer for P1 and the top's ``OR4``
that takes the drain bit. On the view::

     1   16.16   11.76   13.74   99.76 ^ clkbuf_partition_1/Y (BUFx12_ASAP7_75t_L)
                 38.91   10.96  110.72 ^ u_partition_1/clk (stc_partition)
     1    2.19    4.70  222.30  333.02 v u_partition_1/drain_data[48] (stc_partition)
                  4.72    0.09  333.11 v _11091_/D (OR4x1_ASAP7_75t_L)
                                 75.14   slack (MET)

Flat::

     2   15.59    8.31   13.59   99.61 ^ clkbuf_partition_1/Y (BUFx12_ASAP7_75t_L)
                 49.25   14.31  113.92 ^ u_partition_1/delaybuf_6_clk/A (BUFx12_ASAP7_75t_L)
                 16.26    0.98  248.09 ^ u_partition_1/drain_data[48]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     1    2.19    4.90    9.19  314.57 v u_partition_1/output5299/Y (BUFx6f_ASAP7_75t_L)
                  5.15    0.52  315.09 v _11091_/D (OR4x1_ASAP7_75t_L)
                                 57.15   slack (MET)

``write_timing_model`` builds each output table by adding the table's load
to the load already on the port. The partition's constraints put 40 fF on
the drain and ring outputs and 8 fF on the others, and the extracted wires
keep that load once the constraints have asked for an arrival. So at the
top's 2.19 fF the fast view gives 234.0 ps (fall), the partition's arrival
with 42.2 fF on its port, where the real load gives 215.9 ps. The partition
session shows it with the derates set to 1.0::

    probe: 0.855 nominal            max_fall    215.93
    probe: 0.855 nominal            min_fall    209.15
    probe: 42.19 nominal            max_fall    234.45

On placement estimates the table is right, so early views do not have the
fault.

The model ignores ``set_timing_derate``. Views written with derates of 1.0,
a late derate of 1.5 and an early one of 0.5 are the same file, so each arc
is a nominal figure and the top's own 5% derates act on it as a whole. A
``set_load 0`` after the constraints, without the SPEF read again, gave the
same file as well. The model also holds the late path only, and it times
the clock port with an ideal edge. The top brings the edge to P1's ``clk``
at 38.9 ps, so that P1's first clock buffer is 5.8 ps slower flat (20.23
against 14.46 ps).

=============================================================  ===============
term at FF hold, P1 ``drain_data[48]``                         view less flat
=============================================================  ===============
40 fF left on the port under the table's load,                 +17.17 ps
0.95 x (234.00 - 215.93)
late path only, 0.95 x (215.93 - 209.15)                       +6.44 ps
ideal clock edge at the view's ``clk`` (38.9 ps in the top)    -5.74 ps
the top's clock buffer with the view's pin capacitance         +0.15 ps
5% derates (the view is nominal, and the top derates it as     0.00 ps
flat timing derates the partition's cells)
reconvergence pessimism (none in either)                       0.00 ps
sum of the terms                                               +18.02 ps
sign-off less flat (75.14 against 57.15 ps)                    +17.99 ps
=============================================================  ===============

The other terms add nothing here. The view session's SPEF is sign-off's
extraction less the date line. The view has no driving cell on ``clk``. A
view written with the BUFx4 of the constraints gave ``drain_data[48]`` 8.9
ps (FF) and 23.8 ps (SS) later. Inside the partition the port net of
``drain_data[48]`` is 1.3 fF and 249 ohm. It matters only where the top's
net is long. On P2's ``drain_data[59]`` (28.9 fF) the top's wire takes 42.4
ps on the view and 54.0 ps flat at SS, because the view's output carries no
resistance. The clock reaches P1's ``clk`` pin at 110.7 ps (FF, early) in
both analyses. In the flat run the top's 64 drain registers clock at 245.7
ps on average at FF and P1's drain registers at 266.4 ps (mean of early and
late), so the drain paths gain about 20 ps of hold from the top's tree, and
both readings pass.

At SS, setup from the same bit reads 543.04 ps on the view and 563.88 ps
flat. The 40 fF make the view 33.2 ps pessimistic there, and the ideal
clock edge makes it 14.9 ps optimistic.

Fix
---

The fix tried in this run makes ``flow/views.tcl`` take the loads off the
outputs after the constraints and read the SPEF again, and give ``clk`` a
transition of 45 ps at fast, 50 ps at typical and 55 ps at slow, the middle
of what the release-1.0 top brings to the four ``clk`` pins (39 to 50, 41
to 53 and 46 to 60 ps). On the release 1.0 partition database the patched
script changes the output arcs, and through the clock edge also the clock
tree arcs and the inputs' setup and hold times. The abstract is the same
file. At 2.88 fF the drain arcs fall by 17.1 to 23.8 ps at fast and 30.6 to
41.4 ps at slow, from the load alone. The top was then timed on the patched
views.

==============================  ===================  ===================  ===================
drain outputs, 256 paths        release-1.0 view     view with only the   patched view
(view less flat)                                     40 fF taken off
==============================  ===================  ===================  ===================
hold at FF                      +12.8 to +22.7 ps    -9.3 to +1.5 ps      -2.4 to +8.4 ps
setup at FF                     -16.6 to +1.5 ps     +6.8 to +24.7 ps     -0.8 to +17.0 ps
hold at SS                      +24.9 to +41.9 ps    -8.3 to +4.0 ps      +5.2 to +17.4 ps
setup at SS                     -23.1 to -5.9 ps     +12.2 to +29.9 ps    -2.7 to +15.0 ps
worst hold at FF (flat 47.0)    65.9 ps              48.4 ps              55.3 ps
worst setup at SS (flat 345.3)  332.7 ps             366.2 ps             351.3 ps
==============================  ===================  ===================  ===================

With only the 40 fF taken off, the view reads hold at most 4.0 ps above flat,
only because the missing clock edge and the late-only arc nearly cancel,
and it reads setup up to 29.9 ps too well. With the clock edge as well, the
view is left with two errors that one Liberty arc per output cannot avoid.
It is optimistic in hold by the spread between the late and early paths
(about 3% of the arc), and in setup on long top nets, where the partition's
port net adds resistance. The setup outliers (above +5 ps, 47 of 256 at SS)
are bits of P0, P2 and P3 whose top net holds 11 to 33 fF.

Worst slack across the four copies, by group of partition pins (each
analysis takes its own worst path, so a row compares groups, not one path):

================  ===========  =============  ===========  =============
pins              FF hold,     FF hold,       SS setup,    SS setup,
                  release-1.0  patched view   release-1.0  patched view
                  view less    less flat      view less    less flat
                  flat                        flat
================  ===========  =============  ===========  =============
``drain_``        +18.9 ps     +8.3 ps        -12.6 ps     +6.0 ps
ring links        +34.6 ps     +16.4 ps       +7.1 ps      +44.9 ps
``stat_``         +9.1 ps      +6.5 ps        -5.8 ps      +3.7 ps
``scan_out``      +13.7 ps     +3.9 ps        -5.4 ps      +1.4 ps
``load_``         +10.0 ps     +3.4 ps        +52.2 ps     +65.7 ps
``ctrl_``         +12.5 ps     +5.3 ps        +46.2 ps     +60.5 ps
``scan_in``       -7.7 ps      -14.9 ps       +51.8 ps     +65.3 ps
================  ===========  =============  ===========  =============

The inputs' setup and hold times are nominal too, without the partition's
on-chip variation, and they make the view optimistic in setup by 46 to 66
ps at SS. The ring links carry that error at the receiving copy, which the
40 fF on the sending copy had covered. The patch leaves it, so with the
patch the ring links read 44.9 ps too well in setup at SS. The top's worst
slack on the patched views is the same as on the release-1.0 views (setup
+3.60 ps at SS, hold +3.31 ps at FF).

Not checked
-----------

* The top was not repaired or signed off on the patched views, and the
  typical views were not compared with flat timing.
* The clock transitions of the patch are the release-1.0 top's. A top
  with another clock tree needs them measured again.
* The ECO revision was not traced. It has the same ports and port
  buffers.
* The early-view branch ran once on the partition's global route database
  and wrote its view. Its output arcs were not compared with flat timing.
* The flat sessions count the port budgets from the mean over all
  registers, not from ``flow/flat/timing.tcl``'s reference register, so
  their paths to and from the slice's ports differ from the flat run. No
  figure above is such a path.
