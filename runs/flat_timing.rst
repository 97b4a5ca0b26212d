flat_timing
===========

Sign-off times each level alone, and the slice sees each partition only
through its Liberty view. Paths inside a partition, the real clock latency
of the partition's registers and the skew between registers on either side
of a partition pin are therefore not seen at the slice. The flat timing
closes that gap. It links the slice netlist with the partition netlist as
module ``stc_partition``, reads the slice parasitics and the partition
parasitics once for each of ``u_partition_0`` to ``u_partition_3``, and
times the whole slice in OpenSTA with the slice constraints, one corner and
one mode a session.

The figures below are development figures. They come from netlists written
from the placed databases, before any clock tree at the slice, and without
extracted parasitics.

Running it
----------

From the repository root, run::

    flow/flat/run.sh

This runs four ``sta`` sessions (func and shift at slow and at fast), two at
a time, and prints one line per session and the overall verdict. Each
session's log is in ``build/flat/logs/MODE_CORNER.log`` and its reports in
``build/flat/MODE_CORNER/``. A single session can be run as::

    FLAT_CORNER=slow FLAT_MODE=func sta -no_init -no_splash -exit flow/flat/timing.tcl

The inputs default to the sign-off outputs, and you can point them
elsewhere with these variables.

==========================  =========================================================
variable                    default
==========================  =========================================================
``FLAT_SIGNOFF_DIR``        ``build/signoff``
``FLAT_PARTITION_NETLIST``  ``$FLAT_SIGNOFF_DIR/stc_partition/layout/final.v``
``FLAT_SLICE_NETLIST``      ``$FLAT_SIGNOFF_DIR/stc_slice/layout/final.v``
``FLAT_PARTITION_SPEF``     ``$FLAT_SIGNOFF_DIR/stc_partition/parasitics/SS.spef``
                            (``FF.spef`` at fast)
``FLAT_SLICE_SPEF``         ``$FLAT_SIGNOFF_DIR/stc_slice/parasitics/SS.spef``
                            (``FF.spef`` at fast)
``FLAT_SDC``                ``constraints/stc_slice.sdc``
``FLAT_OUT``                ``build/flat``
``FLAT_CORNERS``            ``slow fast`` (driver only)
``FLAT_MODES``              ``func shift`` (driver only)
``FLAT_NO_SPEF``            off, and with 1 no parasitics are read
``FLAT_IDEAL_CLOCKS``       off, and with 1 the clocks stay ideal
==========================  =========================================================

``FLAT_NO_SPEF`` and ``FLAT_IDEAL_CLOCKS`` are for development only. Either
one leaves the run at ``FLAT INCOMPLETE`` at best.

Corners and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The slow corner reads the ASAP7 SS Liberty in LVT and SLVT, and the fast
corner the FF Liberty. Both read the typical views of fakeram7_128x64 and
fakeregfile_64x64, as the slice flow does. The slice constraints are read
with ``SIGNOFF_MODE`` set to the session's mode and all clocks propagated,
with on-chip variation, recovery and removal checks and clock gating
checks, as in sign-off. Three points differ from a plain read of the
constraints:

* The slice constraints derate only their own SRAMs by 10%, because the
  register files lie inside the hardened partition at that level. The flat
  session adds the partition's 10% derate on fakeregfile_64x64.
* The ICG arcs in the register Liberty carry a condition on ENA and SE
  under which OpenSTA passes no clock edge when SE is held at 1. The
  session reads a copy of that Liberty without the condition, as sign-off
  does, so that shift mode times the registers behind the clock gates.
* The port budgets of the slice count from the mean clock arrival of all
  registers. In the flat session that mean includes the partitions'
  registers and the SRAM clock pins, while sign-off at the slice counts the
  top's registers only. Port paths of the slice can therefore differ a
  little from sign-off.

Verdict
~~~~~~~

Each session ends with ``FLAT PASS``, ``FLAT FAIL`` or ``FLAT INCOMPLETE``,
and only a pass exits with 0. The driver fails when any session fails or
stops without a verdict line.

================================================  ==========
condition                                         verdict
================================================  ==========
a netlist, SPEF, Liberty or SDC file is missing   FAIL
a SPEF names another design, or read_spef fails   FAIL
link fails, a partition copy is not linked, or    FAIL
a leaf cell has no Liberty
a loaded net without parasitics (unused input     FAIL
ports are left out)
negative setup or hold slack                      FAIL
a register without a clock arrival                FAIL
no boundary registers found for a group           FAIL
no parasitics read, or ideal clocks               INCOMPLETE
================================================  ==========

Reports
~~~~~~~

A session prints setup and hold WNS, TNS and the count of failing
endpoints, the five worst paths each way, and a table of every hop across
a partition boundary with its path count, worst setup and hold slack and
worst setup path. The hops are the ring read and writeback links between
neighbours, the wrap link between P3 and P0, the control, load, drain and
flip-count buses between the top and each partition, and the scan links.

With propagated clocks it then prints the clock insertion delay (mean of
early and late arrival of the rising edge at the clock pin) of the port
registers at both levels. These are the registers in each partition copy
that drive an output pin or take an input pin, and the top's registers
that send to or take from a partition. The skew of each hop follows, as
capture minus launch insertion delay over the worst path to each
receiving register. In ``build/flat/MODE_CORNER/`` you find
``setup.rpt``, ``hold.rpt``, the wrap link's worst paths each way,
``port_register_latency.tsv`` with every port register's insertion delay,
``unannotated.txt`` and ``spef_warnings.log``.

Development runs
----------------

The netlists were written by ``flow/flat/export_placed.tcl`` from the
partition's placed database with its boundary reset register, and from the
slice's placed database on the earlier partition views. The partition's
ports did not change between the two, so they link. A flat session at this
size links 127,117 leaf instances, takes 1.3 to 4 minutes and needs up to
2 GB. The driver took 2.5 to 5 minutes for the four sessions.

Placed, without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``FLAT_NO_SPEF=1`` and propagated clocks, every run fails.

==========  ===============  ==============  =========
session     setup WNS (ps)   hold WNS (ps)   verdict
==========  ===============  ==============  =========
func/SS     -3,446.2         -3,279.5        FAIL
shift/SS    -102.7           -3,279.5        FAIL
func/FF     -765.8           -1,272.3        FAIL
shift/FF    +631.9           -1,259.7        FAIL
==========  ===============  ==============  =========

These figures say nothing about the design. Neither level has a clock tree
in its placed database, so ``clk`` reaches all 20,637 registers of the
slice as one unbuffered net, with an insertion delay of up to 6.8 ns at
SS. Each run also prints ``INCOMPLETE parasitics``, so none of them can
pass. Their use is to show that every step of the script runs, including
the latency tables. At SS the port registers came out as follows.

=============  =====  ========  ========  ========
group          count  min (ps)  mean      max
=============  =====  ========  ========  ========
Pn sending     336    5,155.1   5,539.2   6,133.8
Pn receiving   418    5,155.1   5,359.6   6,133.8
top sending    151    5,155.1   5,155.1   5,155.1
top receiving  88     5,155.1   5,189.3   6,835.3
=============  =====  ========  ========  ========

All four copies give the same figures, since there are no wires.

Placement estimate, ideal clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see the data paths across the boundaries, the same netlists were run
with ideal clocks (``FLAT_IDEAL_CLOCKS=1``) and with the placement estimate
of the parasitics of each level, written by ``export_placed.tcl`` with
``ESTIMATE_SPEF=1``. These figures are estimates and not extracted
parasitics.

==========  ===============  ==============
session     setup WNS (ps)   hold WNS (ps)
==========  ===============  ==============
func/SS     +3.6             +25.2
shift/SS    +366.8           +26.1
func/FF     +212.5           -7.0
shift/FF    +549.4           -7.0
==========  ===============  ==============

The worst setup path at SS is ``hd_ready`` into the drain collector's skid
buffer, a port path of the slice. The fast hold misses are the top's own
paths from ``llr_ram_write_data`` into the intake SRAMs, before any hold
repair, and none of them crosses a partition boundary.

The hops in func mode, worst copy for the top's buses:

==============================  ========  =======  ========  =======
hop                             SS setup  SS hold  FF setup  FF hold
==============================  ========  =======  ========  =======
ring read, P0>P1 to P2>P3       +525.5    +195.2   +684.5    +98.3
ring writeback, P1>P0 to P3>P2  +515.7    +159.8   +682.6    +80.7
ring read, wrap P3>P0           +67.0     +605.6   +306.0    +397.9
ring writeback, wrap P0>P3      +85.3     +575.2   +313.9    +383.1
control and rst_n, top>Pn       +181.8    +167.0   +391.0    +83.0
load, top>Pn                    +296.7    +101.1   +471.6    +47.6
drain, Pn>top                   +214.1    +160.9   +460.1    +76.6
flip counts, Pn>top             +193.6    +123.3   +425.5    +62.5
==============================  ========  =======  ========  =======

The wrap link is the tightest hop. From P3's send register to P0's
receive register it takes 773.6 ps at SS. Of these, 483 ps lie between
P3's output buffer and the output of P0's input buffer, close to the
520 ps that the specification (section Top routing) estimates::

    Startpoint: u_partition_3/ring_next_rd_data[25]$_DFF_P_
    Endpoint: u_partition_0/column_receive[25]$_DFF_P_
       1   18.3   88.9   67.1  208.8 v u_partition_3/output3528/Y (BUFx2_ASAP7_75t_L)
       1   56.0  111.6  116.6  325.4 v place6971/Y (BUFx3_ASAP7_75t_L)
       1   11.9   74.8  366.4  691.8 v u_partition_0/input3325/Y (BUFx2_ASAP7_75t_L)
                                67.0   slack (MET)

With 67 ps left at ideal clocks, the wrap link cannot take a late P0 or an
early P3 in the slice's tree. It is the first hop to read in the skew table
once the slice has a tree.

Partition reset
~~~~~~~~~~~~~~~

On the partition before its boundary reset register, the same estimate
run failed setup on the partition reset at the far end of the arm. The top's
``partition_rst_n`` reached the synchronous reset of P3's ring registers
through P3's own logic in one cycle:

===============================  ==========================  =====================
path at SS, ideal clocks         before                      with the boundary
                                                             register
===============================  ==========================  =====================
``partition_rst_n`` to P3        -35.0 ps, to                +181.8 ps, to
                                 ``ring_next_rd_valid``      ``local_rst_n``
===============================  ==========================  =====================

Partition with its clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A netlist of the partition after its clock tree was also linked into the
placed slice, whose ``clk`` is still unbuffered, with the placement
estimate of both levels. At SS, func mode, the port registers inside each
copy lie within about 40 ps of each other, while the means of the copies
range from 1,022 to 1,301 ps. That offset comes from the top's unbuffered
``clk`` wire along the arm and gives ring hop skews of -220 to +221 ps,
which the slice's own tree has to balance.

=============  =====  ========  ========  ========
group          count  min (ps)  mean      max
=============  =====  ========  ========  ========
P0 sending     336    1,137.7   1,151.4   1,171.3
P1 sending     336    1,009.3   1,022.5   1,042.9
P2 sending     336    1,202.2   1,216.1   1,235.8
P3 sending     336    1,287.0   1,301.1   1,320.6
=============  =====  ========  ========  ========

Bad inputs
~~~~~~~~~~

Each of these runs ended ``FLAT FAIL`` with exit code 1:

* Default paths, before sign-off has written anything. Every session
  reports ``FAIL missing input build/signoff/stc_partition/layout/final.v``
  and the three other inputs.
* The slice netlist given as the partition netlist. The session reports
  ``u_partition_0 is not linked to the partition netlist`` for each copy and
  ``4 instances without a Liberty cell``.
* A copy of the slice constraints with a 700 ps ``clk``, with the estimate
  and ideal clocks at SS in func mode. Setup fell from +3.6 ps to
  -185.3 ps over 7,346 endpoints and the session reports
  ``FAIL setup slack -185.3 ps``.

Open points
-----------

Every estimate run also fails on 135 partially annotated drivers. They are
the slice's scan enable tree, whose nets have the same names as their
buffers (``scan_en_leaf_0`` and so on). OpenSTA reads an internal SPEF node
such as ``scan_en_leaf_0:28`` as pin 28 of that buffer, warns 14,731 times
(``pin scan_en_leaf_0:28 not found``), and leaves those nets partly without
parasitics. An extracted SPEF names its internal nodes the same way, so the
flat run will fail on these nets until the tree's nets are given names of
their own in the slice's scan stitching.

Not checked yet:

* the names of the sign-off parasitics files (``SS.spef`` and ``FF.spef``
  are assumed from sign-off's corner names) and the flat run on routed
  netlists with extracted parasitics,
* the insertion delay and skew with a clock tree at both levels,
* the run time and memory with extracted parasitics, which are larger than
  the estimate.

Routed slice
------------

``flow/flat/run.sh`` ran on the netlists and SPEF that the first whole
sign-off runs wrote (``build/signoff/*/layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef``), from ``partition-route`` and
``slice-route``. Every loaded driver was annotated, and every SPEF was read
without a warning. It ended with ``FLAT FAIL``.

============  ============  ==============  =========  =============  ========
mode, corner  setup WNS     setup failing   hold WNS   hold failing   verdict
============  ============  ==============  =========  =============  ========
func, SS      -606.0 ps     145             -32.7 ps   300            FAIL
shift, SS     +557.9 ps     0               -32.7 ps   300            FAIL
func, FF      -366.8 ps     6               -48.3 ps   2,284          FAIL
shift, FF     +709.6 ps     0               -48.3 ps   2,280          FAIL
============  ============  ==============  =========  =============  ========

The setup misses are the wrap link, from P3's ``ring_next_rd_data``
registers to P0's ``column_receive`` registers::

    -606.0  u_partition_3/ring_next_rd_data[43]$_DFF_P_ -> u_partition_0/column_receive[43]$_DFF_P_
    -504.6  u_partition_3/ring_next_rd_data[21]$_DFF_P_ -> u_partition_0/column_receive[21]$_DFF_P_

Flat timing reads them 355 ps worse than the top's sign-off (-251.3 ps),
because the top was balanced against the views of the partition's
clock-tree database and sees the partitions only through their views. The
hold misses lie inside each partition at the load inputs
(``drain_data[0]`` and ``load_data_2`` to ``load_data_1``), as in the
partition's own sign-off.

Second routed slice
-------------------

``flow/flat/run.sh`` ran again on the netlists and SPEF of the second whole
sign-off runs (``signoff-second``), from ``partition-route-3`` and
``slice-route-3``. It ended with ``FLAT FAIL``.

============  ============  ==============  =========  =============  ========
mode, corner  setup WNS     setup failing   hold WNS   hold failing   verdict
============  ============  ==============  =========  =============  ========
func, SS      -347.5 ps     425             +12.3 ps   0              FAIL
shift, SS     +618.5 ps     0               +12.3 ps   0              PASS
func, FF      -34.4 ps      14              -7.8 ps    9              FAIL
shift, FF     +717.0 ps     0               -7.8 ps    9              FAIL
============  ============  ==============  =========  =============  ========

The setup misses are the wrap link in both directions::

    -347.5  u_partition_0/u_decoder.out_col[106]$_SDFF_PN1_ -> u_partition_3/column_write_data[106]$_DFF_P_
    -301.3  u_partition_3/ring_next_rd_data[39]$_DFF_P_ -> u_partition_0/column_receive[39]$_DFF_P_

Flat timing reads the worst path 58.6 ps worse than the top's sign-off
(-288.9 ps), where the first runs differed by 355 ps, because the
partition's views now hold its routed wires. The hold misses inside the
partitions at the load inputs are gone.
