slice-gates
===========

The first top with its SRAM clocks gated, built on trial 3 of the gated
partition (``partition-gates``) with the flow of commit 5cad067 (``make gds
LEVEL=stc_slice``, 8 threads, beside other runs), and signed off with
``signoff run`` at ``stc_slice`` and ``stc_slice_eco``. The flow view of
the partitions' hold times is raised by a tenth and the top's chains are
reordered by clock leaf (``hold-buffers-1``). It is a trial and not a
release build.

Clock tree and routing
----------------------

Each of the four gates was tapped on its leaf's input net or one level
above, with the SRAM clock pins within 14 ps of the mean of their
registers::

    cts: g_hd_gate\[0\].u_gate.u_icg    1 pins in 1 gaps, tap 0 levels up, 0 delay buffers, macro pins 412.8 ps, 400 registers 399.5 ps
    cts: g_hd_gate\[1\].u_gate.u_icg    1 pins in 1 gaps, tap 1 levels up, 0 delay buffers, macro pins 394.3 ps, 400 registers 400.0 ps
    cts: g_llr_gate\[0\].u_gate.u_icg   2 pins in 1 gaps, tap 1 levels up, 1 delay buffers, macro pins 398.0 ps, 402 registers 396.3 ps
    cts: g_llr_gate\[1\].u_gate.u_icg   2 pins in 1 gaps, tap 1 levels up, 0 delay buffers, macro pins 403.8 ps, 402 registers 397.9 ps

The routed repair stopped on a pin without
access (DRT-1231), took off every net and routed the top again. Its second
attempt ended with the router reporting 66 nets with violations, and the
``route-check`` stage then found none in the saved database::

    route: routed in attempt 2, 66 nets with violations left
    eco_timing: setup WNS 56.2 ps, TNS 0.0 ps, hold WNS -1.4 ps (extracted)
    check_route: 0 violations, 193 markers not repeated, after 243 s

Sign-off's routing check agrees (0 violations).

Results
-------

==============================  ===================  ===================
figure                          release 1.0          trial
                                (``release-run-5``)
==============================  ===================  ===================
top synthesized cells           9,823                9,827
top placed cells                13,920               12,828
hold buffers in the top         2,533                1,385
sign-off setup at SS            +3.60 ps             +55.4 ps
sign-off hold at FF             +3.31 ps             +3.94 ps
port skew                       22.2 ps              29.4 ps
worst slew                      306.6 ps             326.1 ps (over 320)
IR drop, worst rail             0.82%                0.88%
power on the full window, base  358.05 mW            294.58 mW
power on the full window, ECO   357.94 mW            259.67 mW
flat timing                     FLAT PASS, +3.6 ps   FLAT PASS, +11.2 ps
                                SS setup, +1.6 ps    SS setup, +3.0 ps
                                FF hold              FF hold
==============================  ===================  ===================

The power counts P0's sign-off figure for every partition. The prediction
was 293.71 mW and 259.03 mW (specification, section Memory clock power).

Hold buffers by group (``flow/checks/hold_buffers.tcl``):

=====================  ===========  =====
group                  release 1.0  trial
=====================  ===========  =====
load bus pins          443          123
control pins           56           4
scan                   635          96
SRAM inputs            576          506
LLR intake registers   804          641
other registers        19           15
total                  2,533        1,385
=====================  ===========  =====

The load bus and control pins lose most of their buffers to the lower raise
of the views' hold times, and the scan paths to the reordered chains. Flat
timing, which reads the partitions' own netlists, still passes at FF with
+3.0 ps of hold. The SRAM inputs and the LLR intake registers keep their
causes (``hold-buffers-1``).

Sign-off
--------

::

    FAIL  electrical   11 of 13 items passed, 75 s
            fail slew/func/SS: 1 pins over; worst place1831/Y 0.3261 ns (at most 0.32)
    FAIL  levels       0 of 1 items passed, 0 s
            fail stc_partition: .../stc_partition/report.json says FAIL
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL stc_slice (not signed off): 27 passed; failed: electrical, levels, record

``stc_slice_eco`` gives the same three failures with 28 checks passed.
``place1831`` is a BUFx3 that drives bit 72 of the load bus to the pins of
P1, P2 and P3 along 220 um of the band. In release 1.0 the worst slew was
306.6 ps at a buffer of the same bus. The levels check fails because the
partition's trial failed gatesim, and the record check because the figures
moved from release 1.0's.

The routed repair judged slew on the wires before its reroute, which
after the stop routed every net again and moved the load bus net. A second
trial ran the routed repair again from the same ``routed.odb`` with the top
repairing slew to 30% under the limit instead of 15% (``eco_slew_margin``,
8 threads). It resized 84 cells and added 36 buffers, stopped on the same
pin (``u_load_engine.group[2][50]/SI``), routed every net again and ended
with the router reporting 77 nets. Sign-off's slack, electrical and clocks
checks on its final database::

    PASS  slack        36 of 36 items passed, 38 s
    PASS  electrical   13 of 13 items passed, 38 s
    PASS  clocks       16 of 16 items passed, 72 s
    figures: period_ns=0.8889 setup_slack_ns=0.048042 hold_slack_ns=0.004045

The worst slew is 279.9 ps at ``place1795`` (was 326.1 ps). Sign-off's
routing check passes (5 of 5), and the ``route-check`` stage finds 0
violations (216 markers not repeated, 286 s). The other checks were not
run on this database. Every reroute of the top so far has
stopped on the pin access of that one scan register, which is not traced.

The top's scan shift simulation (9 of 9 chains), shift timing check,
floorplan, SLVT share and chain checks, and flat timing in both modes at
SS and FF pass.

.. image:: slice_gates_1.png
   :width: 480

Not checked
-----------

The hand-off views were not written, and ``signoff run --release`` was not
run. The ECO revision's own checks were not run.
