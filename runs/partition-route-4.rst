partition-route-4
=================

The fourth routed partition, on 8 threads, from synthesis to GDS and
views, and the first whose detailed router ran to convergence.

Changes
-------

* RTL. The ring inputs (``ring_prev_rd_*``, ``ring_next_wb_*``) are
  captured in registers at the boundary with no logic ahead of them, and the
  phase selects behind those registers. The phase register has kept copies,
  one for each bank's addresses and masks, one for each bank's data and one
  for each slot's write selects, so the write-mask paths start from a
  register with few loads. Latency is unchanged at 19 cycles. Synthesis
  gives 28,496 cells (28,172 before).
* Constraints. The ring ports keep 250 ps in the sender and 150 ps in the
  receiver (the wrap link gets 488.9 ps), and every input's minimum arrival
  is 30 ps instead of 0, from the senders' clock-to-output at FF
  (specification, section Port timing).
* Pin gaps of 24 um instead of 20, with a partial placement blockage that
  caps each gap at 40% during global placement.
* M5 straps at a 2.16 um pitch instead of 5.4 um, from the register files'
  current (specification, section Power).
* The detailed router runs to convergence, and the repair stage on the
  routed database is on.

Results
-------

===================================  ====================  ====================
figure                               partition-route-3     this run
===================================  ====================  ====================
placed setup WNS                     +59.3 ps              +13.1 ps
cells in the pin gaps after          2,191, 1,651, 1,489,  884, 976, 759, 903
placement (NW, NE, SW, SE)           1,605 (after the      (14 to 19%)
                                     tree, 33 to 48%)
register latency after the tree      304.7 to 351.0 ps     286.6 to 348.7 ps
hold buffers after the tree          2,480                 1,725
global-route overflow                0 (M3 54.8%)          0 (M3 52.7%)
setup WNS at global route            -66.7 ps              -28.0 ps
hold repair at global route          5 buffers, 1,017 s    4 buffers, 745 s
router violations by pass            15,140, 3,017,        20,289, 5,781,
                                     2,529, stopped        5,059, 513, 37, 2,
                                                           2, 0
detailed-route time                  2,565 s               5,193 s
setup WNS, routed, with SPEF         -72.7 ps              -38.1 ps
setup TNS, routed, with SPEF         -1,070.0 ps           -800.2 ps
hold WNS, routed, with SPEF          -10.2 ps              -1.6 ps
===================================  ====================  ====================

The write-mask paths no longer appear among the worst. The worst routed
setup paths are now of two kinds::

    Startpoint: u_decoder.second_valid$_SDFF_PN0_
    Endpoint: u_decoder.u_list_stage.metric_correction[6]$_DFF_P_
                                    -38.09   slack (VIOLATED)
    Startpoint: ring_next_wb_data[91] (input port clocked by clk)
    Endpoint: ring_write_data[91]$_DFF_P_
                                    -32.83   slack (VIOLATED)

The first is the list stage's valid fanning out through buffers of fanout
36 to 66 into the metric correction. The second is a ring input whose
boundary register has two hold buffers ahead of its input buffer (about
60 ps) and a clock 32 ps before the mean at SS. Its leaf buffer stands at
the edge, beside its 24 registers, but its parent is far away, so its
latency is mostly wire: early at SS against the mean and late at FF, where
the hold repair asked for the buffers. At global route the partition's own
ring outputs reached their pins 60 ps after the mean clock at FF, so a
neighbour's ring register arrives later than the 30 ps budget assumes. A
budget of the ring inputs' minimum arrival from that figure, and a leaf
for the boundary registers driven from near the root, are the next steps.

Routing converged in eight passes, from more violations in the first three
passes than ``partition-route-3`` (the denser straps take 352 of the 1,980
M5 tracks across the partition, 153 before) to none.

Routed repair
-------------

The repair stage on the routed database ran with the routing's SPEF: it
took 98 hold buffers off paths that missed setup, repaired 12 slew
violations (9 buffers) and 103 hold endpoints (142 buffers), 53 cells in
all, and took the wires off 850 nets. Its detailed route went from 2,160
violations to 407, 284, 18, 8 and 7, and then stayed at 7 in its
stubborn-tile passes at about 2.5 minutes a pass. It was stopped there, and
the final database is the routed one with ``eco_repair`` set back to 0. The
connectivity crash of the earlier runs did not occur.

Sign-off
--------

``signoff run signoff/stc_partition.toml`` on this run's final database::

    SIGNOFF FAIL stc_partition (not signed off): 21 passed; failed: routing,
    ir, drc, lvs, clocks, record; open: slack, electrical

Routing, DRC, LVS and IR failed only because their pending rows had
nothing left to hold, and those rows were taken out. ``record`` failed
because ``runs/signoff.csv`` held the figures of ``signoff-second``; it now
holds this run's.

=====================  ========================  ========================
item                   signoff-second            this run
=====================  ========================  ========================
router violations      2,303                     0
deck DRC               86                        0 (21,025 stock markers)
LVS                    134 shorts                pass
IR drop (worst rail)   1.079% (VSS)              0.432% (3.02 mV)
setup, SS              -72.7 ps                  -38.1 ps (77 endpoints)
hold, FF               +1.2 ps                   -0.1 ps (1 endpoint)
slew                   559.9 ps, 33 pins         375.2 ps, 68 pins
clock slew, TT         51 ps                     101.0 ps, 6 pins
port skew              22.9 ps                   43.9 ps (limit 44.4)
power, TT              74.9 mW                   75.4 mW
placed cells           32,141                    31,768
=====================  ========================  ========================

The clock slew miss is at six of the load registers
(``u_load_drain.load_data_1``); the slew miss is worst at the loads of a
BUFx10 with a fanout of 60 (``place3092``), which the repair stage fixed on
its trial. Port skew rose to just under its limit, with the boundary
registers' leaves as the likely cause (above); this was not traced.

.. image:: partition_routed_4.png
   :width: 480

Own checks
----------

Run on this run's final database and netlist:

=============================  ==============================================
check                          result
=============================  ==============================================
scan shift simulation          8 of 8 chains pass (593 or 594 registers each), with
                               the collision check on
shift timing check             FAILED with 1 finding: hold -0.3 ps at FF on
                               one scan input (``u_decoder.out_row[31]`` to
                               ``row_write_data[15]``); SS passes, and no scan
                               input is untimed at either corner
write-mask structure           passed (16 mask drivers a bank, two enable
                               registers a write path)
final floorplan                passed (pin gaps of 23.99 um)
SLVT share                     0.08% (27 of 31,768 cells)
scan chains                    4,751 scan registers in 8 chains, passed
four-state power-up            29 of 29 control signals known, on the slice's
                               synthesized netlist
=============================  ==============================================

Flat timing was not run, because the top has not been routed on this
partition.
