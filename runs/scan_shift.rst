scan_shift
==========

The scan shift simulation (``tests/scan/run.sh --placed``) was run on both
levels' placed databases from the flow of the working tree based on commit
``0ce9d00``. Every run used Verilator 5.046 with four jobs and the seed 1.

==================================  ====================================
database                            MD5
==================================  ====================================
``build/stc_partition/placed.odb``  ``991a0b4ef279d3c7563e3f5cc0af74df``
``build/stc_slice/placed.odb``      ``cb858d13b45b83a19cd1dfaeda901822``
==================================  ====================================

The slice runs take the partition's netlist from the same partition database.

Runs
----

============================================  ===========================  ========  ========
command                                       outcome                      expected  time (s)
============================================  ===========================  ========  ========
``run.sh --placed stc_partition``             ``SCAN PASS``, 8 of 8        pass      98
``run.sh --placed --break stc_partition``     ``SCAN FAIL``, chain 6 open  fail      98
``run.sh --placed --collide stc_partition``   ``SCAN FAIL``, collision     fail      107
``run.sh --placed stc_slice``                 ``SCAN PASS``, 9 of 9        pass      326
``run.sh --placed --break stc_slice``         ``SCAN FAIL``, chain 6 open  fail      355
``run.sh --placed --collide stc_slice``       ``SCAN FAIL``, collision     fail      410
============================================  ===========================  ========  ========

The times are wall-clock times to the verdict. Writing the netlists, tracing
the chains and building the bench took all but a few seconds of each run.

Chains
------

The trace found 4,476 scan flops in ``stc_partition`` and 20,599 in
``stc_slice``, all of them on intact chains. Each chain returned the second
pattern (688 bits in the partition, 2,699 in the slice) after its traced
length and with its traced polarity.

=====  =================  =============  =================  =============  ======
chain  partition length   polarity       slice length       polarity       result
=====  =================  =============  =================  =============  ======
0      559                inverting      2,566              non-inverting  PASS
1      560                non-inverting  2,570              non-inverting  PASS
2      559                inverting      2,566              non-inverting  PASS
3      560                non-inverting  2,571              inverting      PASS
4      559                inverting      2,566              non-inverting  PASS
5      560                non-inverting  2,570              non-inverting  PASS
6      559                inverting      2,566              non-inverting  PASS
7      560                non-inverting  2,571              inverting      PASS
8      n/a                n/a            53                 inverting      PASS
=====  =================  =============  =================  =============  ======

A slice chain ``i`` below 8 holds chain ``i`` of each of the four partitions
and 330 or 331 of the top's ``clk`` registers. Chain 8 holds the 53 ``pclk``
registers.

Negative runs
-------------

With ``--break``, the scan input of the first scan flop in the level's own
netlist was cut in a copy. In the partition that was
``column_receive[0]$_DFF_P_`` and in the slice the top register ``_16234_``,
both on chain 6. Chain 6 returned no pattern in either run, every other chain
passed, and both runs ended with ``SCAN FAIL``.

With ``--collide``, the read enable of ``u_bank_a0`` was tied high in a copy
of the partition netlist. The register file model stopped the partition run
at 3,225 ns with a read and a write of address 23 in one cycle, and the slice
run at 75 ns in P1 with address 33. Both runs ended with ``SCAN FAIL``.

Not run
-------

Neither level was run on its routed netlist (``build/<level>/final.v``),
which did not exist yet.

Final netlists
--------------

The same script ran without options on the routed netlists
(``build/stc_partition/final.v`` and ``build/stc_slice/final.v``) of
``partition-route`` and ``slice-route``, while both sign-off runs shared the
machine.

============================  ======================  ========
command                       outcome                 time (s)
============================  ======================  ========
``run.sh stc_partition``      ``SCAN PASS``, 8 of 8   242
``run.sh stc_slice``          ``SCAN PASS``, 9 of 9   1,085
============================  ======================  ========

The trace found 4,476 scan flops in the partition and 20,599 in the slice,
every one on an intact chain, with the chain lengths of the placed run. No
SRAM model flagged a collision. The negative runs were not repeated on the
routed netlists.
