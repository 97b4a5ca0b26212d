top-reroute-stop
================

The top's routed repair (``flow/eco_timing.tcl`` with
``flow/route_changes.tcl``) was run on the routed database of the release
1.1 trial build, with the settings of commit daff673 (``eco_slew_margin``
30) and 4 threads. Its repair added 202 cells and took the wires off 550
nets, as in the trial, and the reroute stopped in its third pass::

    [INFO DRT-0199]   Number of violations = 3204.
    [INFO DRT-0199]   Number of violations = 144.
        Completing 60% with 114 violations.
    [ERROR DRT-1231] Pin u_load_engine.group\[2\]\[50\]$_DFF_P_/SI does not have access point

The passes gave the same counts as the trial's 8-thread run (3204, 144,
and 114 at 60%), which stopped on the same pin.

Cause
-----

The flop is an SDFHx1 at (48.438, 159.030) um, MX, which the repair had
neither moved nor resized. No new or resized cell stands within 2 um of
it in its row or the rows beside it, and only fill was taken out there. Its SI pin has an M2 shape from
x = 48.905 to 49.028 um, and the first route left the pin's net
(``_01981_``) with two M2 wires that meet at x = 49.020 um on that shape::

    PATH M2  POINT_EXT (49005, 159183, 0)  POINT (49020, 159183)
    PATH M2  POINT (49020, 159183)  POINT (49401, 159183)

The pin's access point, as the first route stored it, is at
(48.933, 159.183) um on M2, and the line x = 49.020 um is GCell line 86 of
the 570 DBU grid. The router works in boxes of 7 GCells and splits each
wire where two boxes meet. From the lines below, its passes shift the
boxes by 0, 2 or 5 GCells, so line 86 (7 x 13 - 5) is a box edge in the
passes shifted by 5, the third pass among them. The reroute reads the
routed database on the same GCell grid, so every such split lies again on
an edge of its boxes. A box east of line 86 that takes up ``_01981_``
meets the SI pin at the wire's end on its edge, while the pin's access
point lies west of it, and the router stops.

The trial's routed database holds 14 such wire ends: on a pin of their own
net, exactly on a GCell line, and away from the pin's access point. All
are on the M2 shapes of scan flop pins (7 SE, 5 SI and 2 D), the kinds of
pin of every earlier stop. They lie on GCell lines 44, 51, 79, 86, 254 and
289 (7k - 5) and 61, 82, 96, 138, 159 and 187 (7k - 2), and on none of the
lines 7k. A stop needs a box beyond such a line to take up the net in a
pass with the same shift, which depends on where the repair's new wires
leave violations. So the stop came and went from build to build, mostly on
cells that the repair had not touched. Release 1.1's routed top holds 14
such ends as well, on other nets, and its reroute did not stop. The
router's source was not at hand, so this rule is inferred from the
geometry and the router's messages.

After the stop the top routes every net again. That route stuck at the
marker count of the stopped pass for the rest of its passes (111 in the
first trial and 114 with the slew margin of 30%, to the last of its 65
passes),
which matches the router keeping the stopped attempt's markers.

Fix
---

``route_changes`` now takes the wires off every net that ends on one of
its own cell pins on a GCell line, away from the pin's access point,
before its first attempt (``route_split_pin_nets``). The nets are routed
again on their guides with the changed nets. On the trial database this
took 3.5 s and named the 14 nets::

    route: wires of 14 nets taken off that end on their pins at a GCell line: _00612_ _01981_ ...

The stop-and-reroute fallback is kept for any other stop.

Results
-------

The trial runs are the routed repair of the trial build with a slew
margin of 15% and with the 30% of commit daff673, at 8 threads. The
reproduction and the fixed route ran at 4 threads on the same routed
database, the reproduction up to its third pass.

=======================  ===============  ===============  ===============  ===============
figure                   trial, 15%       trial, 30%       reproduction     fixed route
=======================  ===============  ===============  ===============  ===============
cells added              175              202              202              202
nets routed again        376, then        550, then        550              550 and 14
                         every net        every net
                         (14,320)         (14,173)
stop                     DRT-1231, 3rd    DRT-1231, 3rd    DRT-1231, 3rd    none
                         pass             pass             pass
passes                   3 and 65         3 and 65         3                4
router violations        111              114              114 at 60% of    3264, 146, 96,
at the end                                                 the 3rd pass     0
nets with violations     66               77               n/a              0
routed after             2,228 s          2,183 s          stopped after    2,462 s
                                                           2,381 s
setup, hold (extracted)  +56.2, -1.4 ps   +48.7, -1.2 ps   n/a              +53.4, +1.6 ps
=======================  ===============  ===============  ===============  ===============

The fixed route passed the line where the reproduction stopped and ended
in its first attempt. The whole stage took 41 min 26 s. The fallback of
routing every net again was not used.

Marker patch
------------

A change to ``route_changes`` that ended the cleanups once a report
repeated the one before it, after a stop, was written after
``router-check-1`` and never applied. It is dropped. It acts only after a
stop and a cleanup, and the top allows no cleanup, so it never acts there.
Where it could act, it only ends the cleanups one attempt early and calls
the remaining markers stale, which also happens when real violations
survive two cleanups unchanged (12 in ``release-run-3``). The
``route-check`` stage judges the saved database in every case, and the
stops that made the stale markers are now removed at their cause.

Not checked
-----------

The change was run on the top's trial database alone. The partition's
routed repair, the ECO route and the ECO hold repair, which use
``route_changes`` too, were not run with it, and neither was sign-off.
The fixed top was checked with the routing check stage only::

    check_route: 0 violations, 226 markers not repeated, after 390 s

The router makes such ends itself. The fixed route's ``final.odb`` holds
9 of them, all at places of the 14, so each later reroute takes them off
again. Within one route, a later pass with the same shift could
still take up such a net beyond the line and stop. That was not seen, and
the fallback stays for it. Why taking off the stopped pin's own net did not
pass the stop in ``release-run-3`` was not traced. Only the comments of ``route_changes.tcl``
changed after the fixed route was run.
