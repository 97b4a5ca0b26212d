partition-route-5
=================

The fifth routed partition, on 8 threads, from synthesis to GDS and views.
It is the base revision's final partition database, from which the ECO
revision starts.

Changes
-------

* RTL. The list stage's ``second_valid`` drove 384 magnitude selects
  through four buffer levels (414 ps of the worst path in
  ``partition-route-4``). It now has eight kept copies, one for each quarter
  and half, with an RTL assertion that they follow it. Synthesis gives
  28,427 cells (28,496 before).
* Constraints. The ring ports have a hold budget of their own: a ring
  output must leave its pin at least 55 ps after the mean clock at FF, and a
  ring input counts hold from 45 ps instead of 30 ps (specification, section
  Port timing). The flow's constraints cap fanout at 40, because nets of
  fanout 60 that met the slew limit at global route reached 375 ps once
  routed.
* Clock tree. A leaf's registers stay within 20 um instead of 40 um. One
  leaf of the load registers had served registers at x = 30 and 66 um, and
  its buffer stood 32 um from some of them (101 ps of clock slew at TT).
* Routed database. Cells of paths within 5 ps of setup are swapped for
  their SLVT twins, which have the same outline and pins, so no wire
  changes (``eco_vt_swap_margin``). The resizer's own swap
  (``repair_timing -sequence vt_swap -match_cell_footprint``) crashed with
  signal 11 in the global router's callback on ``swapMaster``, so the stage
  swaps them itself.

Results
-------

===================================  ====================  ====================
figure                               partition-route-4     this run
===================================  ====================  ====================
placed setup WNS                     +13.1 ps              +14.8 ps
register latency after the tree      286.6 to 348.7 ps     265.2 to 328.9 ps
clock buffers                        not recorded          441
hold buffers after the tree          1,725                 1,431
global-route overflow                0 (M3 52.7%)          0 (M3 53.8%)
setup WNS at global route            -28.0 ps              -1.5 ps
hold buffers at global route         4                     103
router violations by pass            20,289, 5,781,        18,996, 5,151,
                                     5,059, 513, 37, 2,    4,255, 188, 2, 0
                                     2, 0
detailed-route time                  5,193 s               5,856 s
setup WNS, routed, with SPEF         -38.1 ps              -13.5 ps (16
                                                           endpoints, TNS
                                                           -73.6 ps)
after the SLVT swap                  not run               +1.2 ps, 228 cells
hold WNS, routed, with SPEF          -1.6 ps               -0.0 ps
===================================  ====================  ====================

After routing, the worst setup paths started at one of the new copies
(``u_decoder.g_second_copy[3].row_q``), whose first buffer now has 17
loads, and ran through a NAND2 whose 55 loads the fanout cap split into
buffers of 40 and 15::

    Startpoint: u_decoder.g_second_copy[3].row_q$_DFF_P_
    Endpoint: u_decoder.u_list_stage.metric_correction[9]$_DFF_P_
     40   42.78   91.10   54.93  704.02 v place3232/Y (BUFx5_ASAP7_75t_L)
     15   14.13   40.29  116.61  820.63 v place3231/Y (BUFx5_ASAP7_75t_L)
                                -13.54   slack (VIOLATED)

The copies' fanout tree is one level instead of four, and the path's
start moved from 759 ps to 464 ps at the last buffer of the select.
The SLVT swap closed the remaining 13.5 ps on the 16 endpoints. The
ring inputs' boundary registers no longer appear among the worst paths.

.. image:: partition_routed_5.png
   :width: 480
