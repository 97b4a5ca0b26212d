partition-route-2
=================

The second routed partition, on 8 threads. It changes the outline, the
clock tree and the stages after it, so that hold repair and routing have
room. The synthesis netlist is that of the previous commit. The assertion
arming of the next commit removes no logic, but a rebuild from the
committed sources gives 28,180 cells in place of 28,116, because ABC maps the
renamed netlist differently. The two netlists were proved equivalent at every
register.

Changes
-------

* The partition is 133.38 um high instead of 120.42 um, which raises the
  decoder band from about 58 to 71 um.
* After the tree is built, a buffer goes in front of every clock gate whose
  registers come more than 6 ps ahead of the ungated registers. Three rounds
  put 27 buffers in front of 24 gates. At the tree's estimates, the gated
  branches then lay within 8 ps of the ungated mean, against up to 30 ps
  before.
* Each scan chain is reordered after the tree, so that it takes every
  register of a clock leaf at its first visit to that leaf. The chains cross
  40 to 74 leaves each.
* Global routing repairs hold again. The placement and global-route repairs
  keep a slew margin of 15% and a capacitance margin of 10%.

On the first partition's placement, the clock-gate balancing alone left
4,124 hold buffers and the scan reordering brought them to 2,600. This run
needed 1,772.

Results
-------

==================================  ===============  ===============
figure                              partition-route  this run
==================================  ===============  ===============
core area                           11,239 um2       12,471 um2
hold buffers after the tree         4,300            1,772
utilization after the tree          57%              50%
hold endpoints at global route      1,067            59
global-route repair time            stopped          about 11 min
violations after pass 1, 2, 3       18,455, 5,084,   15,767, 3,274,
                                    4,438            2,860
detailed-route time                 4,108 s          3,384 s
setup WNS, extracted                +87.6 ps         -153.9 ps
hold WNS, extracted                 -34.0 ps         -31.4 ps
==================================  ===============  ===============

The global-route log of this run was overwritten when the stage was started
again and stopped. Its figures above come from the console of the run
(``global_route: setup WNS -45.4 ps, TNS -235.6 ps, hold WNS -2.3 ps``).

Setup after routing
-------------------

All seven setup misses are ``load_data`` inputs into ``load_data_1``, and
each path holds a chain of about 20 hold buffers::

    550.00  745.70 v input external delay
     20.74 ... hold6045/Y (BUFx2_ASAP7_75t_L)      (20 such stages)
   1162.57   data arrival time
   -153.90   slack (VIOLATED)

Once extracted, the same path has 156 ps of hold slack at FF. The estimates
before routing disagree with the extraction on the clock. At global routing
the ``load_data_1`` registers were clocked 76 ps after the input reference at
SS, and after extraction 33 ps before it, with every clock latency about
120 ps shorter. Hold repair on the estimates therefore put far more delay on
these inputs than the routed clock needs.

Repair on the routed database
-----------------------------

The new stage ``flow/eco_timing.tcl`` reads the routed database, extracts
it, and repairs on the extracted wires. It took four attempts in this run:

1. ``repair_timing -setup`` crashed in the resizer's buffer removal
   (signal 11 in ``estimateSlewsAfterBufferRemoval``).
2. ``global_route -start_incremental`` on the loaded database stopped with
   ``GRT-0703 No segment was found in the routing that connects to the pin
   position``. The stage now routes globally again, and the nets without a
   change keep their wires.
3. With buffer removal switched off, setup repair crashed again (signal 11
   in its first pass).
4. The stage now takes the hold buffers off the paths that miss setup (129
   buffers) and repairs slew and hold. The hold repair found 1,080 endpoints
   with hold misses (WNS -31.4 ps, TNS -8.8 ns, worst at
   ``u_bank_a0.u_macro/ren_in``) and stopped at once with ``RSZ-0064 Unable
   to repair all hold checks within margin``, without inserting a buffer.
   The stage added 384 cells (slew repair) and routed 1,588 nets again. Its
   detailed routing had not ended when the session closed, so no final
   database, GDS or views of this run exist, and it was not signed off.

The picture shows the routed database before the repair stage. The lines
that ran off the east edge in the first picture were the ring pins' names,
which KLayout draws as text, and are now left out.

.. image:: partition_routed_2.png
   :width: 480

Open
----

* The clock estimates before routing must match the extraction, or hold
  repair must move after extraction. Either one removes the chains on the
  load inputs.
* The resizer's hold repair on the extracted database inserts nothing, and
  its setup repair crashes there. The cause is not yet known.
* Detailed routing still leaves 2,860 violations after three passes, 56% on
  M2, spread over the band.

Correction
----------

The figures marked extracted above carry no wire parasitics. The flow
extracted the routed wires but never wrote them to a SPEF and read it
back, and OpenSTA sees extracted wires only that way, so 32,086 drivers
were timed on pin capacitance alone. The same database, read again with
its SPEF, gives setup -77.8 ps (TNS -480.8 ps) at SS and hold -20.8 ps::

    Found 176 unannotated drivers.
    setup WNS -77.8 TNS -480.8 hold WNS -20.8

The diagnosis above is therefore wrong as well. With the SPEF, the
estimates before routing are about 24 ps longer than the extraction on
the mean register latency (294.4 against 270.8 ps), not 120 ps. The chains
on the load inputs come from the tree itself. Eight leaf buffers of the
load registers' gated branches lay 26 to 46 um from their registers, in
the wrong pin gap beside a north bank, so those registers were clocked up
to 111 ps after the mean (262.5 to 381.7 ps once extracted). The fix is in
``partition-route-3.rst``.
