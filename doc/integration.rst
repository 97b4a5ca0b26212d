Integration notes for the staircase decoder slice
=================================================

``stc_slice`` is the soft-decision inner decoder of a staircase code, and a
1.6T coherent DSP holds 128 of them. It takes channel values from the
demapper on ``llr_``, sends hard decisions to the outer decoder on ``hd_`` and
is controlled over APB. Inside it, four instances of the hardened partition
``stc_partition`` (P0 to P3) decode in a ring beside the top's own logic and
six SRAMs. It is built in ASAP7 for 1.125 GHz (888.9 ps) at SS (0.63 V,
100 C).

The slice is an L within a bounding box of 421.632 x 247.32 um, with an area
of 74,027 um\ :sup:`2` (``slice-route-3``). The notch in its north-east corner
is left for the outer decoder's deinterleaver, which is not part of the
slice. A partition is 97.2 x 133.38 um. You integrate the slice as one hard
block. The partition's views are handed off as well, because the slice's
netlist and parasitics stop at the partition instances.

Both levels of both revisions of release 1.2 are signed off
(``release-run-7``). Section
Sign-off status says what is estimated or not judged, and you should read it
before you use any figure below.

Hand-off views
--------------

Each level of each revision is handed off in its own folder,
``build/handoff/REVISION/LEVEL/``, where ``REVISION`` is ``base`` or ``eco``
and ``LEVEL`` is ``stc_partition`` or ``stc_slice``.

=========================  ===================================  ==========================================
file                       view                                 built from the level's final database by
=========================  ===================================  ==========================================
``LEVEL.gds``              layout                               copy of the stream-out
``LEVEL.lef``              abstract                             copy of the partition's own view, or
                                                                ``write_abstract_lef`` for the slice
``LEVEL_slow.lib``,        timing model at SS, TT and FF        copies of the partition's own views, or
``LEVEL_typical.lib``,                                          ``write_timing_model`` for the slice, one
``LEVEL_fast.lib``                                              OpenROAD session a corner
``LEVEL.v``                netlist without fill and tap cells   ``write_verilog``
``LEVEL.spef``             parasitics                           copy of the final extraction
``LEVEL_func.sdc``,        constraints of each sign-off mode    ``write_sdc`` with ``SIGNOFF_MODE`` set
``LEVEL_shift.sdc``
``MANIFEST``, ``README``   file list, sizes, SHA-256 and notes  generated last, once every view exists
=========================  ===================================  ==========================================

You build them from the repository's root::

    make handoff                  # both revisions
    make handoff REVISION=eco     # one revision
    make handoff-base-stc_slice   # one revision and level

The target reads finished databases and never runs the flow, so you first
build the partition to GDS and views and the slice to GDS with the flow's
own targets (``make gds views LEVEL=stc_partition``, ``make gds
LEVEL=stc_slice``). By default it reads ``build/LEVEL/`` for the base
revision and ``build/eco/LEVEL/`` for the ECO revision, and
``HANDOFF_SOURCE_REVISION_LEVEL`` points it at another folder. ``HANDOFF_DIR`` moves the output, and ``HANDOFF_THREADS`` sets the
OpenROAD thread count (4 unless ``FLOW_THREADS`` is set). From the source
folder the target needs ``final.odb``, ``final.gds``, ``final.spef`` and, for
the partition, ``views/``. A missing file stops it with make's message
``No rule to make target``, which names the file. A folder without
``MANIFEST`` is incomplete.

The slice's views are written on the partition views of the same revision's
hand-off folder, so the partition is always handed off first.

Parasitics and corners
~~~~~~~~~~~~~~~~~~~~~~

The ASAP7 platform has one RC extraction rule set, so each level has one
SPEF, and it serves the slow, typical and fast corners alike. Each timing
model applies the cell libraries of its own corner to the same parasitics.
The manifest step checks that the rule set holds exactly one extraction
model and stops otherwise.

The slice's SPEF holds the top's nets only. For flat timing you read the
partition's SPEF once for each of ``u_partition_0`` to ``u_partition_3``.

Timing models
~~~~~~~~~~~~~

The timing models are written on the extracted wires with the level's
constraints in the flow's own mode, in which ``scan_en`` is free. Port
delays count from the mean clock arrival at the level's registers, and the
source latency is 0. The partition's inputs and the slice's clock inputs
are left undriven, because a driver would add its delay to every arc of the
model.

Both SRAMs (fakeregfile_64x64 in the partition and fakeram7_128x64 in the
top) have a typical Liberty only. The constraints derate their arcs by 10%
each way, and every corner reads the same typical model. Each timing model
is therefore an estimate on every path through an SRAM, and the manifest
marks it so. The GDS holds no layout for these SRAM cells.

Partition views and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's timing models are nominal. ``write_timing_model`` applies
no derate, so the slice's 5% derates act on each arc of a view as a
whole. An output arc holds the late path only, and an input's setup and
hold times leave out the partition's on-chip variation. In release 1.0
each output arc also counts the load of the partition's constraints
(40 fF at the drain and ring outputs, 8 fF at the others) on top of the
load that the slice puts on the pin, and the clock port is characterized
with an ideal edge, where the slice's tree brings 39 to 50 ps at FF and
46 to 60 ps at SS. The slice's sign-off therefore reads the paths through
partition pins differently from flat timing. On the databases of
``release-run-5`` the differences were as follows (``flat-view-1``, slack
on the views less slack in flat timing, so a positive figure is slack that
sign-off reads above flat timing).

=============================  ========  ========  =========  =========
partition pins                 hold, FF  hold, SS  setup, FF  setup, SS
=============================  ========  ========  =========  =========
``drain_`` outputs (per path)  +22.7 ps  +41.9 ps  +1.5 ps    -5.9 ps
ring links                     +34.6 ps  +62.3 ps  +11.8 ps   +7.1 ps
``stat_``, ``scan_out``        +13.7 ps  +28.6 ps  +3.5 ps    -5.4 ps
``load_``, ``ctrl_``,          +12.5 ps  +21.4 ps  +56.9 ps   +52.2 ps
``rst_n``
``scan_in``                    -7.7 ps   -11.1 ps  +38.1 ps   +51.8 ps
=============================  ========  ========  =========  =========

The drain row is the largest difference over all 256 drain paths. The
other rows compare the worst slack of each group in the two analyses,
which may lie on different paths. Keep these figures as margin when you
read the slice's sign-off at partition pins, or time the slice flat
(``flow/flat/run.sh``). Flat timing is the reference across the
hierarchy, and in ``release-run-5`` it passes with +47.0 ps of hold at FF
on the drain paths.

Each drain difference is mostly the sum of three terms. On P1's
``drain_data[48]``, whose hold failed the slice's sign-off in
``release-run-3``, they account for the 18.0 ps at FF. The 40 fF counted
under the slice's 2.19 fF make the view's arc 18.1 ps late (234.0 against
215.9 ps, nominal), which the slice's early derate turns into 17.2 ps of
slack. The late path that stands in for the early one adds 6.4 ps
(0.95 x 6.8 ps of nominal spread). The ideal clock edge takes 5.7 ps off,
because P1's first clock buffer is slower on the slice's 38.9 ps edge.

A change of ``flow/views.tcl`` that takes the constraints' loads off the
outputs and gives ``clk`` a real transition was tried in ``flat-view-1``.
It cut the drain hold difference to +8.4 ps at FF, but the ring links' setup
at SS became 44.9 ps optimistic, because the 40 fF had hidden the receiving
partition's input checks, which leave out its on-chip variation. The views
are therefore written as before, and the margins above stand.

Constraints
~~~~~~~~~~~

The hand-off constraints are resolved against the final database. Each
input and output delay carries a ``-reference_pin`` on the clock pin of the
register nearest the mean clock arrival, so you must read an SDC with the
netlist of the same folder. Clocks are propagated, each input is driven by
a BUFx4_ASAP7_75t_L and each output carries 8 fF, except the partition's
ring and drain outputs, which carry 40 fF for the wrap link's first stage
and the drain bus.

Pins and edges
--------------

Pins on the west and east edges are on M4, and pins on the south and north
edges on M5.

==============================================================  ============================
ports                                                           edge of the slice
==============================================================  ============================
``llr_``                                                        west
``hd_``                                                         inner edges of the notch,
                                                                near the inner corner
``apb_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_``  south
==============================================================  ============================

The ports, handshakes and registers are given in the interface description.
Partition pins matter only inside the slice.

==========  =====================================  =====================================
edge        partition ports                        note
==========  =====================================  =====================================
west        ``ring_prev_``                         M4, 260 pins
east        ``ring_next_``                         M4, 260 pins, at the heights of the
                                                   west pins
north       ``load_``, ``drain_``, ``ctrl_``,      221 pins
            ``stat_``
south       ``clk``, ``rst_n``, ``scan_``
==========  =====================================  =====================================

Clocks
------

=========  ==========  ==========  ===========  ===========  ======================================
clock      func        shift       setup        hold         domain
                                   uncertainty  uncertainty
=========  ==========  ==========  ===========  ===========  ======================================
``clk``    888.9 ps    10 ns       25 ps        10 ps        datapath, SRAMs, buffers, counters,
                                                             partitions
``pclk``   10 ns       10 ns       25 ps        10 ps        APB registers only, asynchronous to
                                                             ``clk``
=========  ==========  ==========  ===========  ===========  ======================================

Timing applies derates of 0.95 (early) and 1.05 (late). The slice builds its
own clock tree from each clock pin. After the clock tree of ``slice-route-5``,
the top's registers were reached 454.0 to 538.7 ps after the ``clk`` pin,
and after the clock tree of ``partition-route-5`` a partition's registers
were reached 265.2 to 328.9 ps after its own ``clk`` pin. The port
registers of each level must stay within 44.4 ps of that level's mean clock
arrival.

From release 1.1 every SRAM clock pin is gated by its accesses
(specification, section Memory clock gates). ``scan_en`` opens every gate,
so in shift every SRAM is clocked in every cycle as before. The gates need
nothing from you, but a power figure taken over a run with long idle
stretches is lower than one over steady traffic.

Between ``clk`` and ``pclk`` the APB request and acknowledge cross through
two-register synchronizers, and their data is held stable while the
handshake is pending. Each path of the crossing is bounded to 888.9 ps with
the clock latency ignored, and has no hold check.

Resets
------

Both resets are active low and may be asserted at any time and in any
order. Each is synchronized in its own domain, for assertion and release,
by two registers. The path from each reset pin to its first synchronizer
register is bounded to 888.9 ps with the clock latency ignored, and has no
hold check.

=============  ==============  =============================================================
reset          minimum low     what it clears
=============  ==============  =============================================================
``rst_n``      5 ``clk``       everything on ``clk``, the partitions included.
                               ``llr_ready`` and ``hd_valid`` are 0 from the second ``clk``
                               edge after it falls.
``presetn``    4 ``pclk``      the APB registers and the core side of the handshake.
                               ``apb_pready`` is 0 from the second ``pclk`` edge after it
                               falls.
=============  ==============  =============================================================

Both clocks must run while a reset is asserted. When both resets are
asserted together, each must meet its own length. The SRAM contents are not
cleared. The derivation of the lengths is in the specification (section
Reset lengths).

From release 1.2 ``rst_n`` also clears two reset hold registers at once,
without a clock edge: one in the top, which is also the partitions' reset
register, and one in each partition. While they are cleared no SRAM is
enabled and no memory clock pin rises, from power-up onwards, unless
``scan_en`` opens the gates. The ports keep their synchronous behavior and
the minimum lengths do not change. The hold registers are
``DFFASRHQNx1`` cells outside the scan chains, and the recovery and
removal checks at their clear pins are part of the slice's timing.

Port timing
-----------

Every budget counts from the mean clock arrival at the slice's registers.
The delay is the share of the cycle that the outside takes, and the slice
keeps the rest. Minimum delays are 0. In shift both clocks run at 10 ns.

==========================================  =====  ==============  ===========  ===============
ports                                       clock  outside, func   slice keeps  outside, shift
==========================================  =====  ==============  ===========  ===============
``llr_valid``, ``llr_data``, ``llr_last``,  clk    400 ps          488.9 ps     400 ps
``llr_ready``
``hd_ready``, ``hd_valid``, ``hd_data``,    clk    310 ps          578.9 ps     310 ps
``hd_last``
``apb_`` ports                              pclk   4.0 ns          6.0 ns       4.0 ns
``scan_in[0:7]``, ``scan_out[0:7]``,        clk    400 ps          488.9 ps     4.0 ns
``scan_en``
``scan_in[8]``, ``scan_out[8]``             pclk   4.0 ns          6.0 ns       4.0 ns
==========================================  =====  ==============  ===========  ===============

The ``llr_`` budget is for the demapper across a channel and the ``hd_``
budget for the adjacent outer decoder.

Inside the slice each partition port is registered at the boundary, and the
budgets of the partition's ports split the 888.9 ps cycle as below.

=====================================  ======  ========  ========  ============
ports                                  sender  wires     receiver  minimum
                                                                   input delay
=====================================  ======  ========  ========  ============
``ring_``, both directions             250 ps  488.9 ps  150 ps    45 ps
``ctrl_``, ``load_``, ``rst_n``        350 ps  200 ps    338.9 ps  30 ps
``drain_``, ``stat_``                  350 ps  200 ps    338.9 ps
=====================================  ======  ========  ========  ============

A ring output must leave its pin at least 55 ps after the mean clock at FF,
and every output's minimum delay is otherwise 0. The wrap link from P3 to P0
runs about 420 um along the long arm in its 488.9 ps. These figures are derived in the specification (section Port
timing).

Power
-----

The supply nets are ``VDD`` and ``VSS``. The slice's supply pins are its M7
straps. A macro grid joins its M6 straps to each partition's M5 straps,
which are the partition's supply pins.

The static drop limit of 2% per rail is split between the levels, and it
counts from the slice's M7 pins. The drop of your own grid ahead of those
pins comes on top of it.

=================================================================  =====  =========
share                                                              limit  at 0.63 V
=================================================================  =====  =========
partition, from its M5 supply pins to any cell or SRAM             0.5%   3.15 mV
top, from its M7 supply pins to the partitions and its own cells   1.5%   9.45 mV
sum, per rail                                                      2%     12.6 mV
=================================================================  =====  =========

The drop analysis runs at TT (0.7 V).

=====================================  =====================  =======================
figure                                 measured               run
=====================================  =====================  =======================
partition drop, worst rail             0.431% (3.02 mV),      ``release-run-5``
                                       an estimate
top drop, partitions included          0.82% at the worst     ``release-run-5``
                                       rail, an estimate
partition power at TT on the workload  75.6 mW                ``release-run-5``
slice power                            341.9 mW               ``release-run-5``
partition power, full window, 1.0      79.35 mW               ``power-window-1``
slice power, full window, 1.0          358.05 mW              ``power-window-1``
partition drop, 1.1                    0.351% (2.46 mV),      ``release-run-6``
                                       an estimate
top drop, 1.1                          0.89% at the worst     ``release-run-6``
                                       rail, an estimate
partition power, full window, 1.1      66.40 mW base,         ``release-run-6``
                                       57.68 mW ECO
slice power, full window, 1.1          294.04 mW base,        ``release-run-6``
                                       259.14 mW ECO
partition power at Eb/N0 5.5 dB, 1.1   65.79 mW base,         ``power-converge-1``
                                       52.40 mW ECO, own
                                       estimate
partition drop, 1.2                    0.351% (2.46 mV),      ``release-run-7``
                                       an estimate
top drop, 1.2                          0.861% at the worst    ``release-run-7``
                                       rail, an estimate
partition power, full window, 1.2      66.42 mW base,         ``release-run-7``
                                       57.70 mW ECO
slice power, full window, 1.2          294.36 mW base,        ``release-run-7``
                                       259.46 mW ECO
=====================================  =====================  =======================

The first rows are release 1.0's averages over the whole workload run.
Sign-off now averages the part of the run in which the decoding window is
full (2,034.477 to 6,507.925 ns of the bench's workload run), which is the
sustained figure you should plan with.

Scan and test modes
-------------------

Sign-off times two modes, and each has its own SDC in the hand-off.

======  ==========  ==========  ===========  ====================================
mode    ``clk``     ``pclk``    ``scan_en``  use
======  ==========  ==========  ===========  ====================================
func    888.9 ps    10 ns       0            functional operation
shift   10 ns       10 ns       1            scan shift, 4.0 ns each way at the
                                             scan ports
======  ==========  ==========  ===========  ====================================

``scan_en`` must be 0 in functional operation. While it is 1, every clock
gate is open, every register takes its scan input, and the partitions'
register files do not read. The registers and SRAMs then hold shift data, so
you must apply both resets before the next stream. The chains exist only in
the netlist, because the RTL ties ``scan_out`` to 0.

=======  ========  ============================================  ==================
chain    clock     registers                                     length
=======  ========  ============================================  ==================
0 to 7   ``clk``   chain ``i`` of P0 to P3 in that order, and    2,566 to 2,571
                   330 or 331 of the top's ``clk`` registers
8        ``pclk``  the ``pclk`` registers                        53
=======  ========  ============================================  ==================

The lengths come from ``scan_shift``, on the netlists of ``partition-route``
and ``slice-route``. A partition chain of ``partition-route-5`` holds 594 or
595 registers, and a slice chain of ``slice-route-5`` up to 2,711.

Note that with ``scan_en`` held at 1, OpenSTA passes no clock edge through
a clock gate, so the shift SDC leaves every register behind a gate untimed.
The project's shift timing check covers those paths on each final database
(specification, section Shift timing check).

Revisions
---------

The ECO revision skips the writeback of a codeword whose hard decisions as
read have syndrome 0, even parity and a smallest magnitude of 5 or more.
It changes the inputs of the partition's write-enable registers and
nothing else. The ports, the register map, the reset values and the timing
are the same as in the base revision, and no register tells the
two apart.

You select a revision with ``REVISION`` (``base`` or ``eco``) and take the
views from ``build/handoff/base/`` or ``build/handoff/eco/``. Both levels of
a folder belong together, because the slice's timing models are written on
the partition's models of the same revision. The ECO revision's partition is
built by the ECO stage from the base revision's routed partition
(``make eco REVISION=eco``), and its slice is the base top with the ECO
partition's views and GDS (``release-run-1``).

Power and error rate of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You choose between the revisions on power and on the decoded error rate, so
both are given here. In release 1.0 every memory clock ran in every cycle,
and the two revisions drew the same power (75.62 and 75.63 mW a partition,
``release-run-5``). Release 1.1 gates the memory clocks, so that a skipped
writeback also skips its write clock edges. The prediction for the full
window of the sustained workload is 66.26 mW a partition for the base
revision and 57.59 mW for the ECO revision (specification, section Memory
clock power).

=====================================  ==========  ==========  ========================
partition, full window, TT             base        ECO         run
=====================================  ==========  ==========  ========================
workload, Eb/N0 4.5 dB, sign-off       66.40 mW    57.68 mW    ``release-run-6``
Eb/N0 5.5 dB, own estimate             65.79 mW    52.40 mW    ``power-converge-1``
slice, workload, sign-off              294.04 mW   259.14 mW   ``release-run-6``
workload, sign-off, 1.2 candidate      66.42 mW    57.70 mW    ``release-candidate-1``
slice, workload, 1.2 candidate         294.36 mW   259.46 mW   ``release-candidate-1``
=====================================  ==========  ==========  ========================

The ECO revision saves 13% of a partition's power on the workload and
about 20% at 5.5 dB, where 80% of the codeword pairs skip both writebacks
(54% on the workload). The 5.5 dB figures are the project's own estimate
for one partition on the final netlists and parasitics, which lies 0.2 mW
under sign-off on the workload.

The error rates come from the reference model (``error-rate-1``). Both
revisions decode the same channel values, streams of 24 blocks with a flush
after each, at ``LIST_SIZE`` 8, on an AWGN channel with 4-bit quantization
at scale 1.0 (interface description, section Channel values). The BER counts the payload bits of ``hd_data`` (bits 55 to 0)
of every block. The intervals are 95% intervals with the stream as the unit,
because the errors of a block come in bursts and the blocks of a stream are
coupled. The difference is taken stream by stream on the same noise.

==========  ===================  ===================  ===========================
Eb/N0 (dB)  base BER             ECO BER              ECO - base
==========  ===================  ===================  ===========================
4.00        1.44e-02             1.44e-02             -8.8e-05
            (1.38 to 1.51e-02)   (1.38 to 1.49e-02)   (-3.5e-04 to +1.7e-04)
4.25        6.21e-03             6.14e-03             -6.6e-05
            (5.71 to 6.71e-03)   (5.67 to 6.61e-03)   (-1.5e-04 to +2.9e-05)
4.50        1.33e-03             1.37e-03             +4.0e-05
            (1.26 to 1.41e-03)   (1.30 to 1.45e-03)   (+2.6e-05 to +5.5e-05)
4.75        2.14e-04             2.26e-04             +1.2e-05
            (2.00 to 2.28e-04)   (2.11 to 2.40e-04)   (+8.4e-06 to +1.6e-05)
5.00        6.51e-05             6.58e-05             +7.0e-07
            (6.07 to 6.99e-05)   (6.13 to 7.05e-05)   (-4.4e-08 to +1.4e-06)
5.25        2.62e-05             2.66e-05             +3.9e-07
            (2.47 to 2.78e-05)   (2.50 to 2.82e-05)   (+1.6e-07 to +6.3e-07)
5.50        1.20e-05             1.19e-05             -5.8e-08
            (1.05 to 1.36e-05)   (1.04 to 1.35e-05)   (-2.2e-07 to +5.8e-08)
==========  ===================  ===================  ===========================

At the workload's 4.5 dB the ECO revision's BER is 3.0% higher than the base
revision's, and at 4.75 dB 5.5% higher. Below 4.5 dB it is slightly lower,
and from 5.0 dB up the two are within 1.5%, within the intervals except at
5.25 dB. At 5.5 dB only 14 bits decoded differently, which is too few to
compare the revisions there.

From 4.75 dB up most errors fall in the last two blocks before a flush,
because the last block's bits are covered by one component code only. In a
long stream the rate is lower and the revisions differ more. Over blocks
``B(4)`` to ``B(21)`` the BER at 4.75 dB is 7.29e-05 (base) against 8.29e-05
(ECO), and at 5.0 dB 4.46e-06 against 5.02e-06. You should therefore flush
no more often than your frame structure needs.

The model is tied to the design through the test cases. They are
regenerated from it byte for byte, and the slice bench checks the RTL of
both revisions against them beat for beat. That covers the bench's blocks
only, and not the blocks of this run.

Sign-off status
---------------

Only ``SIGNOFF PASS`` from the project's ``signoff`` command signs off a
level. In ``release-run-5``, a clean build of both levels and revisions,
the partition, the slice, the ECO partition and the ECO slice each give
``SIGNOFF PASS``, flat timing passes across the hierarchy, and the
project's own checks pass. The ECO slice is the same top with the ECO
partition's views and GDS. ``signoff/pending`` lists no open item.
``signoff run --release`` passes at every level as well, and release 1.0
is the commit that records ``release-run-5``. The hand-off folders were
built from that run with ``make handoff``.

The flow's own router ended release 1.0's routed repair of the partition
with 51 violations reported, which sign-off's routing check, deck DRC and
LVS did not find. None of them is in the final database: they were the
markers of a reroute attempt that had stopped (``router-check-1``). The
flow now checks each saved final database with the router's own checker
and stops on any violation.

Release 1.1, which gates the SRAM clocks, is built by ``release-run-6``
from its tag. Its ECO revision passes sign-off at both levels. Its base
revision is ``SIGNOFF OPEN``: the partition's gate-level simulation fails
from one of its random starts on the synthesized netlist, before the reset
has acted, as release 1.0's netlist does from about 4% of starts, and the
base top's ``levels`` check reads that partition run as open (README, Open
items). Its hand-off views were not written by ``make handoff``.

Release 1.2 holds the memories from power-up (section Resets). Its build
from the tag (``release-run-7``) gives ``SIGNOFF PASS`` at all four levels,
and so does ``signoff run --release``. Flat timing and the project's own
checks pass on it, ``signoff/pending`` lists no open item, and the
hand-off folders were built from that run with ``make handoff``.

Release 1.2 can complete an APB access with read data 0 or without
``apb_pslverr`` when ``presetn`` alone falls while the access's
acknowledge crosses to ``pclk`` (design review, row U1). The fix is in the
design after release 1.2 and is not released. Until then, reset the bus
master with ``presetn`` and discard an access that completes in the two
``pclk`` cycles after ``presetn`` falls.

The SRAM timing stays an estimate until slow and fast models exist.
