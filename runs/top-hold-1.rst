top-hold-1
==========

In ``release-run-6`` the top's flow ended reading its own hold at -6.0 ps
(extracted, FF), while sign-off on the partition views gave +3.80 ps and
flat timing +2.6 ps. Two things were behind it.

Cause
-----

The routed repair (``flow/eco_timing.tcl``) times the nets that it changes
without wires and then routes them again. On ``scan_in[0]`` it added hold
buffers for an estimate, and the rerouted net then carried 20.94 ps where
the repair had reckoned 33.82 ps, so the path came out 13 ps short of the
repair's own figure. The flow took the extraction after that reroute as its
final figure and did not repair again.

The flow also raises the partition views' hold times, because a view's hold
time at an input leaves out the partition's own on-chip variation. The
raise was a tenth, set from a single pin in ``slice-route-5``. ``flat-view-1``
traced the load, control and reset pins 12.5 ps worse in hold at FF flat
than on the views, and the fast view's hold times there are 113 to 146 ps
(``release-run-6``), so a tenth (11.3 to 14.6 ps) can leave less than the
difference.

Fix
---

* The raise is 12% (``constraints/stc_slice.sdc``, flow view only), which
  keeps 1.1 to 5.0 ps over the 12.5 ps difference at those pins. ``rst_n``,
  at 97 ps, gets 11.7 ps. At ``scan_in`` the views read 7.7 ps worse than
  flat timing, so the whole raise is margin there.
* While the extraction after a round of the routed repair misses hold, the
  repair runs again from that round's database and extraction, at most
  twice (``Makefile``, target ``final.odb``). The flow stops when the figure
  is missing from a round's log.

Results
-------

=======================================  ===========  ===========  ==========
run                                      raise        flow hold    sign-off
                                                      (extracted)  hold, FF
=======================================  ===========  ===========  ==========
``release-run-6``                        10%          -6.0 ps      +3.80 ps
first release 1.2 trial, round 1         12%          +3.0 ps      +3.78 ps
``release-candidate-1``, round 1         12%          +3.0 ps      +3.60 ps
=======================================  ===========  ===========  ==========

The trial's routed database read -15.8 ps before the repair and setup
+39.8 ps after it, and the candidate's -8.5 ps and +7.5 ps. Both repairs
ended in the first round, so the second round was not exercised. Flat
timing of the candidate read hold +1.5 ps at FF, on a path inside a
partition, and +9.3 ps on the least of the hops between partitions.

Not checked
-----------

The trial top was not built on the views of the trial's own partition.
