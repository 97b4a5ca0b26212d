router-check-1
==============

The partition's routed repair (``flow/eco_timing.tcl`` with
``flow/route_changes.tcl``) ended ``release-run-5`` with the router
reporting 51 violations on 33 nets, which sign-off's routing check, deck
DRC and LVS do not find. Every one of the 51 was traced against the
release-1.0 final database of the partition, and a new stage,
``flow/check_route.tcl``, now checks a level's final database with the
detailed router's own checker. No stage of the flow was run again. All
figures come from the release-1.0 databases and logs, with 4 threads.

Cause
-----

The repair's first route stopped on a pin without an access point, when
80% of its first pass was done and 51 markers had been counted. The next
attempt started its count at those 51, although the wires of 158 nets had
been taken off after the stop::

        Completing 80% with 51 violations.
    [ERROR DRT-1231] Pin ring_next_rd_data\[63\]$_DFF_P_/SE does not have access point
    route: wires of 158 nets around 1 cells taken off: {ring_next_rd_data\[63\]$_DFF_P_}
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 51 violations.

Attempts 2, 3 and 4 each ended with the same 51 markers. Attempt 2's
report after its sixth pass and the final report are the same file, byte
for byte, and attempt 4's reports after its first and second passes hold
all 51 among 83 and 67. The cleanups between the attempts took off the
wires of the 33 nets twice and routed them again on widened guides, and
the 51 markers came back at the same places to the nanometre. From the
sixth pass on, each pass ran no worker (``cpu time = 00:00:00``) while it
still counted 51::

    [INFO DRT-0195] Start 6th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, memory = 12870.20 (MB), peak = 15212.48 (MB)
    route: routed in attempt 4, 33 nets with violations left

The router keeps the markers of the stopped attempt through the later
calls of ``detailed_route`` in the same session, reports them, and never
clears them, because its passes no longer find them at any place where
they look. The router's source was not at hand, so this is inferred from
the logs and reports. The stop was not reproduced. The ECO partition's
route and the top's reroute had no stop and ended with 0.

Trace
-----

Each marker was compared with the shapes in ``final.odb`` of the nets and
cells that it names (wires, vias, supply wires, pins and obstructions) on
its layer. No marker has shapes of both of its sources at its place. The
same holds in ``routed.odb``, the database before the repair.

=========================  ========  =====================  ==================  ==================
type                       markers   one source's shape     no source's shape   standing in
                                     at the marker          at the marker       ``final.odb``
=========================  ========  =====================  ==================  ==================
Short                      20        10                     10                  0
Lef58EolKeepOut            21        9                      12                  0
Metal Spacing              4         3                      1                   0
Lef58SpacingEndOfLine      3         1                      2                   0
Lef58CutSpacingTable       2         0                      2                   0
Cut Short                  1         0                      1                   0
total                      51        23                     28                  0
=========================  ========  =====================  ==================  ==================

In the three metal spacings that name a supply net, the strap is there
and the signal wire is 0.096 to 0.35 um away. The first short
(``_10538_`` and ``net6040`` on M3 at 25.668, 3.847 um) has the nearest
wire of ``_10538_`` 0.198 um away and that of ``net6040`` 1.422 um away.

The router's checker, run over the whole of ``final.odb`` in a fresh
session, reported 541 markers, none within 0.5 um of any of the 51. Run
over ``routed.odb``, for which the detailed route stage had reported 0, it
reported 528, 521 of them the same. Every one of the 541 lies within 40
nm of a line at a multiple of 3,990 DBU (7 GCells), where the checker's
tiles meet. Such lines cover about 4% of the die. Sign-off's routing check
leaves out these markers at tile edges.

Routing check stage
-------------------

``flow/check_route.tcl`` reads the final database as the other stages do
(or the one that ``CHECK_DB`` names) and checks the die with
``drt::check_drc`` in windows of 40 um with a margin of 2 um. It checks
each marker found again in a window of at most 3.8 um centred on it, which
is smaller than a tile, and counts it as a violation only if that window
reports it too. It writes ``reports/route_check.rpt``, with the per-window
reports in ``reports/route_check/``, and stops with an error on any
violation, a failed check, or a report line that it cannot read. One box
over the whole partition took 34.5 GB, which is why the die is split.

==================================  =======  ========  ==========  ====  ======  ===========
database                            windows  markers   violations  exit  time    peak memory
==================================  =======  ========  ==========  ====  ======  ===========
partition                           12       488       0           0     530 s   10.4 GB
ECO partition                       12       488       0           0     431 s   10.5 GB
top                                 77       166       0           0     284 s   5.4 GB
partition, short mid-tile           12       489       1           1     463 s   10.4 GB
partition, short at a tile edge     12       492       4           1     457 s   10.4 GB
==================================  =======  ========  ==========  ====  ======  ===========

Times are the check's own, after the database and the Liberty files are
read (8 to 9 s more). Of the markers in the windows, 587 of 587 at the
partition and 176 of 177 at the top lie within 40 nm of a tile edge, and
the other one 52 nm from one. The two shorts were made in copies of the
partition's database, each as a new net with an M3 wire over another
net's M3 wire: 1 um of ``net4241`` away from the tile edges, and about
0.1 um of ``_07953_`` whose wire lies 12 nm from a tile edge. The first gave::

    check_route: 1 violations, 488 markers not repeated, after 463 s
    check_route: Short on M3 at 8.388 81.491 8.406 82.509: net:net4241 net:check_short

and the second the short and three end-of-line keep-outs at the new
wire's end. Both ended with an error and exit status 1.

Fix
---

The proposed change to ``flow/route_changes.tcl`` ends the cleanups when,
after a stop, an attempt reports the same markers as the one before it
although their nets were routed again, and says so in its last line. The
routed repair of ``release-run-5`` would then have ended after attempt 3
and saved attempt 4's 10.5 minutes. With the ``check_route`` stage ahead
of the stream-out and the views, a violation that stands in the saved
database fails the build, whatever the router's last report says.

Not checked
-----------

The stop was not reproduced, and the change to
``flow/route_changes.tcl`` was not run in a routed repair. The stage's
window sizes were chosen on these databases alone. A violation whose
re-check window still crosses a tile edge would be counted, which fails
safe. The stage was not run through make, as the rule is not in the
Makefile yet.
