release-run-7
=============

Release 1.2's build: one ``make signoff`` on an unmodified clean clone of
commit e20cb0d (tag ``release-1.2``), started with no ``build/`` at
2026-12-26 17:41:55 UTC and ended at 2026-12-26 22:56:12 UTC with exit status 0.
The locked files were beside the clone from the start. Every stage of the
flow ran at 8 threads (``thread_count`` in ``flow/stc_partition/settings.tcl``
and ``flow/stc_slice/settings.tcl``), the ECO stage and the own checks at
the thread counts of their scripts, and ``signoff`` at its own. No file of
the clone was changed during the run. Wall time was 314 minutes. Other
runs shared the machine from 19:05 on, so the stage times below are not
those of an idle machine.

==========================  =======================  ===========================
level                       ``make signoff``         ``signoff run --release``
==========================  =======================  ===========================
``stc_partition``           SIGNOFF PASS, 29 passed  SIGNOFF PASS, 29 passed
``stc_slice``               SIGNOFF PASS, 30 passed  SIGNOFF PASS, 30 passed
``stc_partition_eco``       SIGNOFF PASS, 30 passed  SIGNOFF PASS, 30 passed
``stc_slice_eco``           SIGNOFF PASS, 31 passed  SIGNOFF PASS, 31 passed
==========================  =======================  ===========================

``record`` compared every level's figures with ``runs/signoff.csv`` of the
tag, which holds the candidate's (``release-candidate-1``), and passed, and
``lock`` passed at every level. Each ``--release`` run used a folder of its
own on the build's databases.

The layout pictures that ``flow/reports/picture.tcl`` draws from this
build's final databases are byte for byte those of the candidate:

.. image:: slice_candidate_1.png
   :width: 480

.. image:: partition_candidate_1.png
   :width: 240

Flow
----

The partition's flow repeats the candidate's at the same thread count, to
the figure::

    cts: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 4.6 ps
    global_route: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 1.7 ps
    detail_route: setup WNS -5.8 ps, TNS -13.3 ps, hold WNS -3.4 ps (extracted)
    eco_timing: 85 cells swapped to SLVT, setup WNS 5.0 ps, hold WNS 3.0 ps
    eco_timing: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 2.8 ps (extracted)
    check_route: 0 violations, 570 markers not repeated, after 603 s

The top::

    cts: setup WNS 6.3 ps, TNS 0.0 ps, hold WNS 5.0 ps
    global_route: setup WNS 12.1 ps, TNS 0.0 ps, hold WNS 4.8 ps
    detail_route: setup WNS 7.8 ps, TNS 0.0 ps, hold WNS -8.5 ps (extracted)
    eco_timing: 67 cells added in all, 296 nets to route again
    eco_timing: setup WNS 7.5 ps, TNS 0.0 ps, hold WNS 3.0 ps (extracted)

The ECO partition::

    eco: 41 cells added, 2 removed, 0 moved
    eco: slow setup WNS 5.0 ps, hold WNS 5.8 ps (extracted)
    eco: fast setup WNS 57.6 ps, hold WNS 1.7 ps (extracted)
    eco: hold met, no buffers added
    check_route: 0 violations, 569 markers not repeated, after 661 s

=================================  =====================  ==================
stage, end time (UTC)              partition              top
=================================  =====================  ==================
GDS and views                      19:05                  20:39
sign-off                           19:14                  21:09
ECO GDS and views                  21:52                  22:01
ECO sign-off                       22:01                  22:29
=================================  =====================  ==================

Figures
-------

Every sign-off figure of the four levels equals the candidate's
(``release-candidate-1``):

=================================  ====================  ====================
figure (sign-off)                  base                  ECO
=================================  ====================  ====================
partition setup SS, hold FF        +5.18 ps, +3.02 ps    +4.66 ps, +1.72 ps
partition power, full window, TT   66.42 mW              57.70 mW
partition port skew                34.0 ps               34.3 ps
partition IR drop                  0.351%                0.294%
partition cells placed             31,612                31,651
partition hold buffers             1,585                 as base, none added
top setup SS, hold FF              +6.84 ps, +3.60 ps    the same
slice power, full window, TT       294.36 mW             259.46 mW
top slew, port skew                283.9 ps, 25.9 ps     the same
top IR drop                        0.861%                0.876%
top cells placed, hold buffers     12,678, 1,156         the same
ECO cells                          41 added, 2 removed,  equivalence 6 of 6
                                   0 moved               proved
=================================  ====================  ====================

Against release 1.1 (``release-run-6``) the power is 0.03% higher at the
partition in both revisions and 0.11% and 0.12% higher at the slice,
within 0.5%. The partition takes 1,585 hold buffers against 1,742.

Own checks
----------

================================  ============================================
check                             result
================================  ============================================
scan shift                        8 of 8 chains (partition), 9 of 9 (slice),
                                  the same in the ECO revision
shift timing, FF hold             +3.2 ps (partition), +3.1 ps (slice)
four-state power-up               pass
floorplan, SLVT share, chains     pass at both levels; SLVT 0.85% of the
                                  partition, 0.80% of the whole slice
write-mask structure              pass
flat timing                       FLAT PASS: func SS setup +6.8 ps, func FF
                                  hold +1.5 ps, shift passes
ECO partition skip bench          pass, seeds 1 to 4
================================  ============================================

Each figure equals the candidate's. ``make signoff`` reported no failure.

Hand-off
--------

``make handoff`` ran on the build's databases after ``make signoff``, from
22:56 to 23:05 UTC, and wrote the four folders
``build/handoff/base/stc_partition``, ``base/stc_slice``,
``eco/stc_partition`` and ``eco/stc_slice`` with exit status 0.
