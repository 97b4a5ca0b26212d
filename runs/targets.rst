targets
=======

Three scripts under ``flow/checks/`` hold each final database to the
targets of the specification that sign-off does not judge. Each reads
``build/LEVEL/final.odb`` by default, prints its figures as it goes, ends
with a ``PASS`` or ``FAILED`` line and exits with 1 on any finding or when
it has nothing to measure. At the slice, the SLVT and scan scripts also read
the partition's final database, because the slice's chains and its cell
count include the four partition instances.

=========================  ===================================================
script                     targets
=========================  ===================================================
``final_floorplan.tcl``    pin edges and layers, ring pin heights, bank rows
                           and facing pairs (partition), the L outline,
                           partition order and channels, SRAM stacks (slice)
``threshold_share.tcl``    SLVT share of the cells at each level and over
                           the whole slice
``scan_chains.tcl``        every chain from ``scan_in[i]`` to ``scan_out[i]``,
                           its length, clock, scan enable and ends
=========================  ===================================================

You run them from the project's root::

    LEVEL=stc_partition openroad -no_init -no_splash -exit flow/checks/final_floorplan.tcl
    LEVEL=stc_slice openroad -no_init -no_splash -exit flow/checks/scan_chains.tcl

``CHECK_DB`` points a script at another database, and ``CHECK_PARTITION_DB``
points the slice's run at another partition database. The scripts read only
the databases, with no Liberty, and take 1 to 13 s each on two threads.

``final_floorplan.tcl`` replaces the pin and bank sections of
``flow/checks/floorplan.tcl`` for the routed database. That script stays as
the placement check of the floorplan settings, the bank gap and the halos.

Rules as measured
-----------------

Where the specification gives no number, the scripts use the readings
below.

==============================  ==============================================
target                          reading
==============================  ==============================================
bank along a core edge          its edge within one row (0.27 um) of the core
                                edge
facing pair                     left bank MY with its pins east, right bank R0
                                with its pins west, a positive gap between
                                them
pin side of a macro             the instance edge nearest to every signal pin
``hd_`` on the notch            on either inner edge of the L, the distance to
                                the inner corner is printed and not judged
intake SRAM on the west edge    MY, pins east, within 5 um of the core's west
                                edge, above the long arm
output SRAM by the notch        R0, pins west, within 5 um of the notch, the
                                lowest within 5 um above the inner corner
ring order                      ``ring_next_rd_valid`` of each partition
                                reaches ``ring_prev_rd_valid`` of its east
                                neighbour, and P3's reaches P0's
SLVT cell                       a master ending in ``_ASAP7_75t_SL``, counted
                                over class CORE cells except taps, fill and
                                decap (CORE_WELLTAP and CORE_SPACER)
chain element                   the SI pin of an SDFH cell or a partition's
                                ``scan_in[i]`` pin, reached through buffers
                                and inverters, functional loads passed over
synchronizer first stage        a register named ``*sync.sync_first*``
==============================  ==============================================

A chain fails when it stops, splits, meets another chain, ends on the wrong
port, passes the partitions other than as P0 to P3 on its own bit, mixes
clocks, has a register whose scan enable does not come from ``scan_en``, or
starts or ends on a synchronizer's first stage. A scan register on no chain
fails too.

Results on the placed databases
-------------------------------

No routed database exists yet. The scripts ran on the placed partition
(28,634 cells) and on the placed slice with the earlier partition database
and views (28,539 cells), both at ``LIST_SIZE`` 8.

==============================  ==============================================
figure                          result
==============================  ==============================================
partition pins                  760, west 260, east 260, north 221, south 19
ring links at one height        260 of 260
bank rows                       0.044 um below the north core edge, 0.024 um
                                above the south one
facing pairs                    MY and R0, logic gaps of 19.99 um
slice pins                      302, west 131, notch 67, south 104
slice outline                   L, inner corner at (101.52, 129.06) um
``hd_`` spread                  up to 60.84 um from the inner corner
partitions                      u_partition_0 to 3 west to east, R0, in ring
                                order
channels                        9.504 um, 9.504 um, 9.504 um
intake SRAMs                    MY, pins east, 3.24 um from the west core edge
output SRAMs                    R0, pins west, 1.42 um from the notch, 0.54 um
                                above the inner corner
SLVT, partition                 1 of 28,634 cells (0.00%)
SLVT, top                       14 of 12,543 cells (0.11%)
SLVT, whole slice               26 of 126,699 cells (0.02%)
partition chains                8, of 559 or 560 registers, 4,476 in all
slice chains 0 to 7             2,566 to 2,571 registers, 330 or 331 of the
                                top's and four partition chains
slice chain 8                   53 registers on ``pclk``
synchronizer first stages       5 at the top, none at a chain end
==============================  ==============================================

Every script passed on both levels. All three also passed on a copy of the
placed partition with a clock tree, fill, decap and two inverters added in
one scan path, which shows that the trace passes the tree and the inverters
and that fill is left out of the count. That copy has 280 of 29,638 cells in SLVT, 277 of them dummy
clock loads from a tree built without the flow's cell lists.

Negative runs
-------------

Each script was pointed with ``CHECK_DB`` at damaged copies, written by a
scratch script into the build directory, and at a missing file. Every run
below exited with 1.

===================  ===================================  ======================================
copy                 damage                               findings
===================  ===================================  ======================================
partition layout     ``u_bank_a1`` turned to MY, one      bank MY with its pins east,
                     ring pin raised 0.48 um,             ``scan_in[2]`` on the north edge,
                     ``scan_in[2]`` moved north           222 north pins,
                                                          ``ring_prev_rd_data[5]`` at 36.540 um
                                                          against ``ring_next_rd_data[5]`` at
                                                          37.020 um
slice layout         P2 moved 5 um east, ``u_hd_ram_0``   channel of 14.504 um, output SRAM not
                     turned to MY                         R0 and not against the notch
partition cells      30% of the cells swapped to SLVT     partition 30.00%
slice on bad cells   the partition copy above under the   partition 30.00%, whole slice 27.05%
                     clean top                            (passes)
slice cells          40% of the top's cells and 30% of    top 40.03%, partition 30.00%, whole
                     the partition's swapped to SLVT      slice 31.00%
partition chains     one SI pin opened                    chain 5 broken, 482 registers on no
                                                          chain
partition chains     one QN pin opened                    chain 0 broken at the open output, 248
                                                          registers on no chain
slice chains         ``scan_out[5]`` moved onto chain 4,  chain 4 splits into ``scan_out[4]``
                     chain 8's last register renamed as   and ``scan_out[5]``, chain 5 broken,
                     a synchronizer first stage           chain 8 ends on the synchronizer
                                                          stage
missing database     ``CHECK_DB`` or                      no database, nothing to measure
                     ``CHECK_PARTITION_DB`` on a missing
                     file
===================  ===================================  ======================================

Left to sign-off
----------------

Two of the layout targets are measured by sign-off, and no script repeats
them.

* Routing layers. The routing check with ``top_layer`` M5 (partition) and M7
  (slice) fails on any signal or clock wire or port above that layer. Supply
  wires are not bounded there, because ``top_supply_layer`` is not set.
* Partition utilization. The placement check gives ``utilisation_pct``,
  counted as cells, taps and macros over the core, which is the
  specification's count. It is a figure and not a verdict until a goal
  bounds it. The placed partition of 28,539 cells has 53.6% by that count.

Not checked
-----------

* No routed database was available, so nothing here has run on a final
  database, its fill or its hold buffers.
* How near the inner corner the ``hd_`` pins must be has no number in the
  specification. The pins stand 48 to 61 um up the notch's west edge, above
  the output SRAMs.
* Pin order along an edge and the spacing of the stacks are not judged.
