slice-place
===========

The slice top taken from a clean build directory through placement with
``make synth floorplan pdn place LEVEL=stc_slice``. The four partitions are
hard blocks, read from the LEF abstract and the Liberty views written from
the placed partition database at ``LIST_SIZE`` 8, one corner a session.
The top's own logic and its six fakeram7_128x64 sit in the short arm of
the L.

Outline
-------

The die is a true L, set with a polygon die and core in
``initialize_floorplan``. Rows, taps and the power grid follow the polygon,
and no row, cell or pin lies in the notch.

==============================  ==========================================
item                            figure
==============================  ==========================================
long arm                        421.632 x 129.06 um
short arm                       101.52 x 94.5 um, above P0
bounding box                    421.632 x 223.56 um
die area                        64,009 um2
core area                       62,621 um2
partitions                      4 x 97.2 x 120.42 um, R0, channels of 9.504 um
SRAMs                           6 x 16.72 x 21.6 um, 2,064 um2
top standard cells              1,905 um2, 25% of the core outside the partitions
==============================  ==========================================

Results
-------

The first column is the first complete placement. The second is the top
with its own scan enable tree, still on views of an earlier, smaller
partition. The third is this run, on the current partition views.

==========================  ===============  ===============  ===============
figure                      first            scan_en tree     this run
==========================  ===============  ===============  ===============
synthesized cells (top)     9,936            9,929            9,929
placed cells (top)          11,313           10,783           12,543
WNS at SS                   -1,055.9 ps      -37.6 ps         +2.7 ps
TNS at SS                   -903.6 ns        -65.5 ps         0
SLVT cells                  97               1                14
==========================  ===============  ===============  ===============

The first placement missed by 1 ns on the scan enable. The resizer had
built the net to 2,700 SE pins as one chain of about 35 buffers from the
south edge::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: llr_ram_write_data[27]$_DFF_P_
         2   19.33   17.65   26.11  865.40 v load_slew1537/Y (BUFx24_ASAP7_75t_SL)
         6   12.02   25.15  111.08 1860.51 v rebuffer5522/Y (BUFx12f_ASAP7_75t_SL)
                                  -1055.90   slack (VIOLATED)

The top now builds its own scan enable tree after the chains are stitched
(120 BUFx4f leaves of up to 24 loads under 15 BUFx12f branches), and
repair only buffers the wires from the port to the branches and to the
partitions. The farthest SE pin then sees scan_en at about 420 ps, inside
one cycle, so the tree does not lean on the two-cycle flow exception that
the constraints also give scan_en.

On the current partition views, repair reached +4.0 ps, and legalization
then moved repeaters of the wires across the partitions by up to 97 um
out of the block areas, which cost 142 ps on the APB read path
(``u_apb_core.access_address`` to ``response_data``, -138.0 ps). Setup is
now repaired a second time on the legal places. The worst path left is
the partition reset to P3::

    Startpoint: partition_rst_n$_DFF_P_
    Endpoint: u_partition_3 (rising edge-triggered flip-flop clocked by clk)
         2   28.81   60.92   75.22  502.89 ^ place6229/Y (BUFx6f_ASAP7_75t_L)
                    194.00   63.11  566.00 ^ u_partition_3/rst_n (stc_partition)
                           -295.16  568.74   library setup time
                                      2.74   slack (MET)

Global placement converges only without the routability loop at this
level, and even then it stops on divergence at an overflow of about 0.24
and keeps that snapshot. The north band above the partitions gives the
feedthrough buffers and tie cells of the partitions' north pins rows to go
to. Without it the placement did not converge at all.

Early sign-off
--------------

``signoff run signoff/stc_slice.toml --early build/stc_slice/placed.odb``
gives SIGNOFF PARTIAL: lock, placement (taps), constrained, exceptions and
sdc pass. ``rst_n`` and ``presetn`` are timed by their set_max_delay alone.

Not run or not checked
----------------------

* Clock tree, routing, hold and the full sign-off run.
* The repeaters of the wrap link and of the buses to P1 to P3 are placed
  by repair and legalization, not in planned channel positions.
* The slew at P3's ``rst_n`` pin is 194 ps. No slew limit is set in the
  constraints yet.
* Congestion of the top's wires over the partitions on M6 and M7 is not
  judged before global routing.

Runtimes
--------

The clean build took 5 min 38 s on 8 threads, of which placement took
about 4 min 40 s (global placement 88 s). The early sign-off run took
36 s.
