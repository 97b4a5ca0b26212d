partition-base-4
================

The RTL and scripts of ``partition-route-3`` built again from synthesis on
a new machine, on 8 threads, as a reference for the changes of
``partition-route-4`` and as a routed database for the scripts written
beside them. Only the constraints changed while it ran: its detailed
routing and repair stages read the ring and hold budgets of
``partition-route-4``, while its placement, clock tree and global route
read the old ones.

Through the clock tree it repeats ``partition-route-3`` exactly, and the
router's passes end within one violation of it.

====================================  ===================  ==================
figure                                partition-route-3    this run
====================================  ===================  ==================
placed setup WNS                      +59.3 ps             +59.3 ps
register latency after the tree       304.7 to 351.0 ps    304.7 to 351.0 ps
hold buffers after the tree           2,480                2,480
violations after pass 1, 2, 3         15,140, 3,017,       15,015, 2,895,
                                      2,529                2,528
detailed-route time                   2,565 s              3,011 s
====================================  ===================  ==================

After its clock tree, the north-west pin gap (between banks a0 and a1) held
2,191 cells at 47.6% density, 609 of them hold buffers, 89 of those directly
on ``load_data`` inputs. The other three gaps held 1,489 to 1,651 cells at
33 to 38%. This led to the pin-gap change of ``partition-route-4``.

Used for:

* the shift timing check (``flow/checks/shift_timing.tcl``), which passed on
  its final database and SPEF and failed on the bad inputs listed in the
  specification, section Scan and test;
* a trial of the routed repair stage with ``eco_repair`` set to 1, which
  read routing's SPEF, added 39 cells (34 hold buffers, 5 slew buffers and
  2 resizes), took the wires off 721 nets and ran global routing and two
  passes of detailed routing (4,638 and 2,541 violations, from the 2,528
  that routing left) without the connectivity crash of the earlier runs.
  It was stopped there to free the cores, so it did not reach its end;
* the partition's timing views for the top's wrap link study.

Its routed timing (setup -37.4 ps, hold -10.3 ps, on the new constraints)
is not comparable with either run, since its repairs saw the old ones.
