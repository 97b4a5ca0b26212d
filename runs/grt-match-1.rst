grt-match-1
===========

The partition's global route estimate is matched to its extracted routed
wires. On the release-run-6 database the estimate put the worst setup at
-1.3 ps at SS, and the extraction of the same routed layout gave -34.1 ps
(TNS -128.6 ps), which the routed repair recovered with 163 SLVT swaps::

    global_route: setup WNS -1.3 ps, TNS -1.3 ps, hold WNS 3.9 ps
    detail_route: setup WNS -34.1 ps, TNS -128.6 ps, hold WNS 1.0 ps (extracted)
    eco_timing: 163 cells swapped to SLVT, setup WNS 5.4 ps, hold WNS 3.0 ps

This run measures where the estimate falls short and fits the layer RC
that global routing uses. Nothing was routed again: each figure comes from
``grt.odb``, ``routed.odb`` and ``routed.spef`` of release-run-6, loaded
through the flow's own session setup at 2 threads.

Where the worst paths lose
--------------------------

The 200 worst setup endpoints of the extraction were followed at global
route through exactly the same pins. The worst one
(``u_decoder.u_list_stage.metric_correction[11]``) has +1.6 ps there and
-34.1 ps once routed. The two full clock reports of that path differ
as follows::

    launch clock    -19.5 ps   (routed clock earlier, in favour)
    capture clock   -15.5 ps   (against)
    setup time       +3.4 ps
    data path       +36.4 ps   of which wires +31.9 ps
      net4222  fanout 38   56.4 ps routed, 46.7 ps estimated
      net3405  fanout 40   41.3 ps routed, 29.4 ps estimated
      net2562  fanout 1    23.6 ps routed, 15.8 ps estimated (93 um, M4 and M5)

Over the 115 register paths among the 200, the data path is 7.1 ps slower
once routed (wires +8.0 ps), and the clock arrives about 20 ps earlier at
both ends, so the clock costs little. The loss is in the wires.

Layer by layer
--------------

A regression of every signal net's extracted capacitance and resistance on
its routed length per layer and its vias per cut layer (22,876 nets,
288,902 um, r² 0.987 for C and 1.000 for R) gives the table below. The
estimate's values are those of the platform's ``setRC.tcl``, and the
estimate's share is that of its own wire lengths.

=====  ======  ========  ==============  ===========================  ===========  ==========
layer  routed  estimate  C est. (fF/um)  C extracted (coupling part)  R est.       R extracted
       share   share                                                  (Ohm/um)     (Ohm/um)
=====  ======  ========  ==============  ===========================  ===========  ==========
M1     0       0         0               pins only                    70.4         pins only
M2     18.5%   31.5%     0.1845          0.1799 (0.0826)              46.2         29.7
M3     39.1%   36.5%     0.1540          0.1713 (0.1142)              36.3         31.3
M4     26.9%   19.4%     0.1894          0.2116 (0.1362)              20.3         18.0
M5     15.4%   12.7%     0.1716          0.1762 (0.1182)              19.3         19.0
=====  ======  ========  ==============  ===========================  ===========  ==========

The via cuts measure 17.6 to 17.7 Ohm on V1 to V3 and 12.3 Ohm on V4,
against 17.2 and 11.8 Ohm in the estimate. Coupling is 60% of the
extracted signal capacitance and is grounded at full value in timing.
Summed over all signal nets the estimate is close: its capacitance is
within 1% of extraction and its resistance is 10% higher.

The layer values are therefore not the cause. The cause is the geometry
that the estimate does not see:

* The routed signal nets carry 402,816 vias against the estimate's
  200,495. Long M4 wires step down to M3 and M2 around obstructions
  (``net2541``, 100 um, has 49 vias routed and 7 estimated, so its
  resistance is 2,761 Ohm against 2,128 Ohm).
* On nets of 15 loads or more, a load of 5 ps or more is reached through
  24% more resistance in the router's tree than in the estimate's.
* The router moves length from M2 to M4, where coupling is highest.

Across all 37,695 signal loads with an extracted Elmore wire delay of
1 ps or more, the extracted delay is 1.23 times the estimate's (1.25 at
5 ps or more).

Fit
---

The fit is made on the estimate's own per-layer lengths, which global
routing gives when one layer at a time has 1 kOhm/um and 1 fF/um and all
others zero. Capacitance per layer is the regression of each signal net's
extracted capacitance on those lengths (32,073 nets). Resistance per layer
is the regression of each load's extracted driver-to-load resistance on
the estimate's path length per layer, the estimate's via resistance kept
(37,695 loads of 1 ps or more). That left the Elmore delay of the loads of
5 ps or more 9.5% short, so the resistances are raised by 1.095.

=====  ==================  ==================
layer  R (kOhm/um)         C (fF/um)
=====  ==================  ==================
M2     5.687E-02           1.808E-01
M3     4.703E-02           1.659E-01
M4     2.375E-02           2.130E-01
M5     2.063E-02           1.764E-01
=====  ==================  ==================

The partition's settings hold these values as ``global_route_layer_rc``,
and the global route stage applies them after the platform's RC. The top
level keeps the platform's values.

Results
-------

All figures are at SS on the release-run-6 ``grt.odb`` against the
extraction of its ``routed.odb``. The endpoint differences are global
route minus extraction. With the changed stage's settings and RC block,
the estimate of the same database reports::

    patched: setup WNS -28.01 ps, TNS -189.89 ps, hold WNS 2.47 ps

=========================================  ===============  ===============  ==========
figure                                     platform RC      grt-match-1 RC   extraction
=========================================  ===============  ===============  ==========
setup WNS                                  -1.3 ps          -28.0 ps         -34.1 ps
setup TNS                                  -1.3 ps          -189.9 ps        -128.6 ps
hold WNS                                   +3.9 ps          +2.5 ps          +1.0 ps
worst 200 endpoints, mean difference       +3.3 ps          -3.1 ps
worst 200 endpoints, largest difference    35.7 ps          14.9 ps
worst 200 endpoints, correlation           0.807            0.953
581 endpoints under 50 ps, mean            +0.9 ps          -3.0 ps
581 endpoints under 50 ps, largest         35.7 ps          18.9 ps
581 endpoints under 50 ps, correlation     0.898            0.965
extraction's worst 200 in the estimate's   167              181
Elmore delay ratio, loads of 5 ps or more  1.249            1.010
=========================================  ===============  ===============  ==========

What remains
------------

The worst endpoint is still 6.1 ps short at global route (wires 9.9 ps),
in the wide buffer nets and the long M4 wires of the list stage. A layer
value corrects the mean of the loads, so the paths that routing treated
worst stay somewhat optimistic.

The clock estimate was already 20 ps late at both ends and is now 25 to
28 ps late. The clock nets have double spacing, so their extracted
capacitance is lower (M4 0.179 and M5 0.156 fF/um), but the global route
estimate takes the same layer values for every net (``set_wire_rc
-clock`` leaves its output unchanged). On the register paths this makes
global route 2.6 ps pessimistic on average, and the TNS is pessimistic.

Trial with the fitted values
----------------------------

The partition of release 1.2 (commit 10b39d8 with the clock tree step of
``decoder-leaf-1``) was then built with the fitted values through routing
at 8 threads. Global route read -90.3 ps before its repair, which spent 45
threshold swaps and 20 upsizes to reach -0.3 ps. The extraction of the
detailed route read -1.2 ps, within 1 ps of that figure::

    global_route: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 5.0 ps
    detail_route: setup WNS -1.2 ps, TNS -1.7 ps, hold WNS 2.1 ps (extracted)
    eco_timing: 101 cells swapped to SLVT, setup WNS 5.5 ps, hold WNS 3.0 ps

======================================  ===============  ==================
figure                                  release-run-6    release 1.2 trial
======================================  ===============  ==================
global route setup WNS after repair     -1.3 ps          -0.3 ps
extracted routed setup WNS              -34.1 ps         -1.2 ps
extracted routed setup TNS              -128.6 ps        -1.7 ps
global route less extraction            32.8 ps          0.9 ps
SLVT swaps in the routed repair         163              101
======================================  ===============  ==================

The release 1.2 candidate (``release-candidate-1``), whose partition has
the same logic as the trial, read +0.2 ps at global route after its repair
and -5.8 ps on the extraction of the detailed route, 6.0 ps apart, and its
routed repair swapped 85 cells to SLVT::

    global_route: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 1.7 ps
    eco_timing: routed setup WNS -5.8 ps, hold WNS -3.4 ps
    eco_timing: 85 cells swapped to SLVT, setup WNS 5.0 ps, hold WNS 3.0 ps

Not checked
-----------

The two trials differ in their RTL and placement as well, so the table
compares builds, not the RC values alone. Hold repair at global route sees 1.4 ps less slack and may add
buffers. The values are fitted on one routed partition. The FF corner was
not compared, though the layer values apply to both corners.
