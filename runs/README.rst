Runs
====

Each row is one run of the flow from a clean build directory. Slack is at
SS (0.63 V, 100 C) with 5% OCV derates, 25 ps setup uncertainty, scan flops and clock gates, ideal clocks before the clock tree.
Hold is not judged before the clock tree. Overflow is the global placer's
share of overflowed routing tiles in its last routability iteration, or its
final overflow where it ran none, and for a routed run the global router's
total overflow. The slack of a routed run is the flow's own report on one
extraction, and hold is in ps. Before ``partition-route-3`` the flow's
routed figures carried no wire parasitics (see the correction in
``partition-route-2.rst``), so those of ``partition-route``,
``slice-route``, ``partition-route-2`` and ``slice-route-2`` are not
extracted figures. The top's cell count is its own standard
cells, and its area the L's die area. DRC is not reached before routing. The routed runs left 4,438 and 2,860
(partition) and 371 and 290 (top) violations after the router's third pass.
The global-route overflow of ``partition-route-2`` is not recorded (n/a),
because its log was overwritten.

======================  =============  =========  =========  ========  ========  =====  ========  ============  ==========
run                     level          LIST_SIZE  stage      WNS (ps)  TNS       hold   overflow  cells         area (um2)
======================  =============  =========  =========  ========  ========  =====  ========  ============  ==========
partition-l8-place      stc_partition  8          placement  -152.0    -462 ns   n/a    10.8%     40,924        7,533
partition-l4-place      stc_partition  4          placement  +0.5      0         n/a    n/a       25,845        5,799
partition-l8-place-2    stc_partition  8          placement  +5.4      0         n/a    n/a       28,539        6,024
slice-place             stc_slice      8          placement  +2.7      0         n/a    0.24      12,543 (top)  64,009
partition-route         stc_partition  8          routing    +87.6     0         -34.0  0         33,398        6,430
slice-route             stc_slice      8          routing    +122.9    0         -46.3  0         13,068 (top)  68,563
partition-route-2       stc_partition  8          routing    -153.9    -994 ps   -31.4  n/a       31,151        6,229
slice-route-2           stc_slice      8          routing    +107.8    0         -53.3  0         14,141 (top)  74,027
partition-route-3       stc_partition  8          routing    -72.7     -1.07 ns  -10.2  0         32,141        6,333
slice-route-3           stc_slice      8          routing    -288.9    -12.0 ns  -9.5   0         see record    74,027
partition-base-4        stc_partition  8          routing    -37.4     -4.29 ns  -10.3  0         32,085        6,388
partition-route-4       stc_partition  8          routing    -38.1     -800 ps   -1.6   0         31,768        6,335
slice-grt-4             stc_slice      8          grt        -168.8    -1.28 ns  +5.4   0         11,060 (top)  74,027
partition-route-5       stc_partition  8          routing    +1.2      0         -0.0   0         31,426        6,273
slice-route-5           stc_slice      8          routing    +16.2     0         -16.2  0         13,296 (top)  74,027
partition-eco-6         stc_partition  8          ECO        +1.1      0         +1.1   0         31,468        6,278
release-run-1           stc_partition  8          routing    +1.2      0         -0.0   0         31,426        6,273
release-run-1           stc_slice      8          routing    +9.3      0         +0.9   0         13,784 (top)  74,027
release-run-2           stc_partition  8          routing    +7.2      0         -10.0  0         31,486        6,327
release-run-2           stc_slice      8          routing    +5.7      0         +1.4   0         14,039 (top)  74,027
release-run-3           stc_partition  8          routing    +7.1      0         +1.1   0         31,519        6,329
release-run-3           stc_slice      8          routing    +28.0     0         +1.0   0         13,721 (top)  74,027
release-run-4           stc_partition  8          routing    +5.2      0         +2.6   0         31,588        6,339
release-run-4           stc_slice      8          routing    +8.9      0         +2.5   0         13,888 (top)  74,027
release-run-5           stc_partition  8          routing    +5.2      0         +2.6   0         31,588        6,339
release-run-5           stc_slice      8          routing    +3.4      0         +2.5   0         13,920 (top)  74,027
release-run-6           stc_partition  8          routing    +5.4      0         +3.0   0         31,858        6,391
release-run-6           stc_slice      8          routing    +47.8     0         -6.0   0         12,599 (top)  74,027
partition-gates-3       stc_partition  8          routing    +5.9      0         +2.8   0         31,863        6,390
partition-gates-4       stc_partition  6          routing    +5.4      0         +3.0   0         see record    see record
slice-gates             stc_slice      8          routing    +56.2     0         -1.4   0         12,828 (top)  74,027
release-candidate-1     stc_partition  8          routing    +5.1      0         +2.8   0         31,612        6,395
release-candidate-1     stc_slice      8          routing    +7.5      0         +3.0   0         12,678 (top)  74,027
release-run-7           stc_partition  8          routing    +5.1      0         +2.8   0         31,612        6,395
release-run-7           stc_slice      8          routing    +7.5      0         +3.0   0         12,678 (top)  74,027
apb-presetn-1           stc_slice      8          routing    +12.1     0         +2.8   0         12,748 (top)  74,027
======================  =============  =========  =========  ========  ========  =====  ========  ============  ==========

Area is the placed standard-cell and macro area of a partition, and the die
area of the top's L.

Records
-------

* ``partition-l8-place.rst``: first full-size partition, LIST_SIZE 8.
* ``partition-l4-place.rst``: LIST_SIZE set to 4, placed timing met.
* ``partition-l8-place-2.rst``: reworked decoder, LIST_SIZE 8 again, met.
* ``slice-place.rst``: the L-shaped top with four partitions, met.
* ``mutants.rst``: the bench's mutant runs and their survivors.
* ``partition-route.rst``: the partition through the clock tree, routing and
  GDS.
* ``slice-route.rst``: the top through the clock tree, routing and GDS.
* ``signoff-first.rst``: the first whole sign-off runs of both levels.
* ``partition-route-2.rst``: the raised partition with balanced clock gates
  and scan regrouped by leaf, through detailed routing, and the first
  repair on the routed database.
* ``slice-route-2.rst``: the top with planned wrap repeaters, on early
  partition views, through detailed routing.
* ``partition-route-3.rst``: routed timing read from a SPEF, clock leaves
  moved to their registers, cells padded, through GDS and views.
* ``slice-route-3.rst``: the top on the routed partition's views, through
  GDS.
* ``signoff-second.rst``: the whole sign-off of both levels on those runs.
* ``scan_shift.rst``, ``four_state.rst``, ``flat_timing.rst`` and
  ``targets.rst``: the project's own checks.
* ``partition-base-4.rst``: the RTL and scripts of ``partition-route-3``
  built again on a new machine, as a reference.
* ``partition-route-4.rst``: ring inputs registered at the boundary, copies
  of the phase register, new port budgets, wider pin gaps, denser straps,
  and detailed routing to convergence (no violations).
* ``slice-grt-4.rst``: the top through global routing on the views of
  ``partition-route-4``, the wrap link at -177.9 ps.
* ``partition-route-5.rst``: copies of the list stage's valid, the ring
  hold budget, a fanout cap, tighter clock leaves and an SLVT swap on the
  routed database: ``SIGNOFF PASS`` at ``stc_partition``.
* ``slice-route-5.rst``: the top with the wrap link on M6 and M7, routed
  to convergence on the views of ``partition-route-5``: setup met, hold,
  slew and IR drop open.
* ``partition-eco-5.rst``: the ECO revision on the routed base partition.
* ``partition-eco-6.rst``: the ECO revision with new registers on their own
  clock leaves and a port-only ECO bench; its sign-off passes every check.
* ``release-run-1.rst``: both levels and revisions from a clean clone with
  ``make signoff``: the partition and the ECO partition pass, and the top
  and the ECO top miss one pin's slew (326.2 ps).
* ``release-run-2.rst``: ring outputs sized for the wrap link's first
  stage and the ring inputs' clock leaves balanced: the top's slew closes
  and the top passes every check of its own, while the partition misses
  hold by 7.64 ps at FF after three attempts, and the ECO revision stops
  in its router.
* ``release-run-3.rst``: the routed partition's own hold repair, with a
  reroute that passes a pin without access and keeps the wires of every
  other net: ``SIGNOFF PASS`` at ``stc_partition`` and at the ECO
  partition (42 cells added, 0 moved), while the top fails one pin's slew
  and one clock leaf's port skew.
* ``release-run-4.rst``: drain port buffers sized for the drain bus and
  the top's tree balanced leaf by leaf: port skew 78.5 to 18.5 ps, flat
  timing passes, the top's reroute ends with no violation, and one wrap
  stage routed through the band misses the slew limit (337.9 ps).
* ``release-run-5.rst``: planned M6 and M7 guides for the wrap stages
  (worst wrap repeater input 337.9 to 144.6 ps) and one partition bench
  that holds the slice bench and the port bench: ``SIGNOFF PASS`` at both
  levels of both revisions, and release 1.0.

Release 1.1 (memory clock gates):

* ``power-window.rst`` (``power-window-1``): the power check's window set
  to the full decoding window, release 1.0 measured on it (79.35 mW a
  partition, 358.05 mW the slice), and the prediction for gated clocks.
* ``error-rate-1.rst``: error rate of both revisions against Eb/N0 from
  the model, with common noise and confidence intervals.
* ``hold-buffers-1.rst``: release 1.0's hold buffers by endpoint group and
  cause, and the top's fixes tried at global route.
* ``router-check-1.rst``: the 51 router violations of release 1.0's
  routed repair traced, and the route-check stage.
* ``flat-view-1.rst``: flat timing against the partition's views, traced.
* ``scan-out-test.rst`` and ``memory-gates-test.rst``: the new unit
  benches and the mutants that they catch.
* ``partition-cts-gates.rst``: the gate balance fault and the decoder's
  hold buffers on the gated partition's tree.
* ``partition-gates.rst``: the gated partition's trials, the last one
  signed off but for gatesim and record.
* ``slice-gates.rst``: the gated top on that partition, signed off but for
  one slew pin, levels and record; flat timing passes.
* ``gate-write-clocks.rst``: write clock edges per block of both revisions
  in gate-level simulation of the routed partitions.
* ``gatesim-standin.rst``: sign-off's gate-level simulation tried again
  with signoff 1.6d, and the own check from defined starts that stands in.
* ``decoder-hold.rst``: the decoder's extra hold buffers traced to its
  stage clock gates split across the gate tree, and a move of those gates
  onto one leaf tried on the clock tree database.
* ``power-converge-1.rst``: each revision's partition power at Eb/N0
  5.5 dB from the project's own estimate on the release build.
* ``views-corners.rst``: each corner's partition view written in a session
  of its own, and the views' clock-to-output by corner.
* ``release-run-6.rst``: release 1.1 from one ``make signoff`` of its tag:
  the ECO revision signed off at both levels, the base revision open on
  the partition's gate-level simulation (a tool item).
* ``power-check-1.rst``: the power estimate's bench compares every
  ``hd_`` beat with the model, and fails on a wrong expected value.
* ``decoder-leaf-1.rst``: the clock tree step that hangs the decoder's
  value and sign stage gates on one net each, its own check, and the
  trace of the next largest hold buffer group (``row_write_data``).
* ``grt-match-1.rst``: the partition's global route estimate fitted to
  the extraction layer by layer; the worst setup then came within 1 ps
  of the routed extraction.
* ``top-reroute-stop.rst``: the top's reroute stop on a scan pin traced
  to wire ends left on pins at the router's box edges, and the flow step
  that takes those wires off before the reroute.
* ``reset-gate-1.rst``: the reset hold gate in every hold register put the
  partition's ``rst_n`` ahead of every memory enable (-85.2 ps at global
  route), so only the top's hold is gated.
* ``random-starts-1.rst``: the partition bench from 100 random starts on
  each partition netlist, before and after the reset hold.
* ``top-hold-1.rst``: the top's flow ends meeting its own hold target,
  with the views' raise set from flat timing and a second repair round.
* ``release-candidate-1.rst``: the release 1.2 candidate, signed off at
  all four levels with ``--record``, its hold buffers by group and its own
  checks.
* ``release-run-7.rst``: release 1.2 from one ``make signoff`` of its tag,
  ``SIGNOFF PASS`` at all four levels and with ``--release``.
* ``apb-presetn-1.rst``: the APB response kept under ``presetn``, its
  sweep bench before and after, and the base top rebuilt and signed off.
