partition-l8-place
==================

The first synthesis of the full partition at ``LIST_SIZE`` 8 counted 39,156
cells, of which the decoder held 28,956. The partition was placed on the
designed floorplan (97.2 by 120.42 um, eight register files in two facing
rows) at a placement density of 0.60.

Result
------

==============================  ===============
figure                          value
==============================  ===============
synthesized cells               39,156
placed cells                    40,924
design area                     7,533 um2 (52%)
WNS at SS                       -152.0 ps
TNS at SS                       -462.3 ns
overflowed tiles (placer)       10.8%
==============================  ===============

Lines from the placement report::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_decoder.u_extrinsic_stage.table_a[62]$_DFF_P_
                            550.00  550.00 v input external delay
         42   57.63   22.12   37.25  699.46 v load_slew448/Y (BUFx24_ASAP7_75t_SL)
                     84.96   27.14  953.05 v u_decoder.u_extrinsic_stage.table_a[62]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                   -151.95   slack (VIOLATED)

Diagnosis
---------

Two causes were found. The worst paths all started at ``scan_en``, which the
flow's constraints gave the same 550 ps input delay as a functional input, so
its buffer tree to about 4,000 scan-enable pins had 250 ps. ``scan_en`` is
static in both sign-off modes, so the flow now gives it the whole cycle. The
cell count was 45% over the planned 27,000 cells, and the decoder at
``LIST_SIZE`` 4 counted 14,794 cells against 28,956 at 8.

Fix
---

``LIST_SIZE`` was set to 4, which comes nearest the planned size, and the
flow's ``scan_en`` input delay was set to 0 in the flow mode only.

Not checked in this run: functional paths behind the ``scan_en`` paths, which
the report did not reach before they were fixed.
