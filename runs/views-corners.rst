views-corners
=============

With several corners loaded in one OpenSTA session, ``write_timing_model``
can give the fast view the slow corner's clock-to-output, which hides hold
misses at the top. The flow writes each corner's view of the partition in
a session of its own: ``make views`` runs ``flow/views.tcl`` three times
with ``VIEW_CORNER`` set to ``fast``, ``typical`` and ``slow``, and
``flow/open.tcl`` then defines and reads that corner alone. The slice's
hand-off views are written the same way (``flow/handoff/timing_view.tcl``,
one ``HANDOFF_CORNER`` a session). Nothing was changed.

The views of both releases were read for the first value of each output
pin's ``cell_rise`` table, which is the clock-to-output at the smallest
slew and load. Each corner's view has its own figures, and the fast view's
are 0.56 to 0.59 of the slow view's at every one of the 337 outputs in the
release 1.1 build.

=====================  =======================  ==========================
view                   release 1.0              release 1.1
                       (``release-run-5``)      (``release-run-6``)
=====================  =======================  ==========================
fast                   210.4 to 257.4 ps        224.7 to 260.2 ps
typical                265.7 to 330.0 ps        286.2 to 329.0 ps
slow                   362.3 to 457.9 ps        392.8 to 456.0 ps
``drain_data[48]``     235.9 / 298.6 / 408.4    240.4 / 303.4 / 413.9 ps
fast / typical / slow
=====================  =======================  ==========================

The ECO partition's views come from the same target, so they were not read
separately.
