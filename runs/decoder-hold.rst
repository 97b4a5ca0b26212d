decoder-hold
============

The gated trial partition (``partition-gates``, trial 4) holds 1,111 hold
buffers on the decoder's own registers, against 754 in release 1.0
(``release-run-5``), and 1,033 against 689 of them go in at the clock tree.
This run took both clock tree databases, removed their hold buffers and
timed them at 3 threads with the flow's constraints and placement
parasitics. Hold repair at the 5 ps margin on those databases inserts
1,345 buffers for ``release-run-5`` and 1,600 for the trial, against the
stage logs' 1,373 and 1,607, and gives the decoder 689 and 1,031.

Cause
-----

The failing decoder paths are the shifts between value stages
(``g_value[k]`` to ``g_value[k+1]``). Each is a wire from one register's
QN to the next one's D, and each stage has a clock gate of its own. In
the trial, the gates of stages 1 and 4 hang on leaf ``clkbuf_leaf_3_clk``
of the gate tree, below ``clkbuf_1_0__f_clk``, while stages 2, 3, 5 and 6
hang on ``clkbuf_leaf_2_clk``, below ``clkbuf_1_1__f_clk``. The six gates
stand within 12 um of each other in both placements, but the tree
builder's clustering split them across the two halves of the tree. The
paths of three stage pairs share only ``clkbuf_0_clk``. The clock
reconvergence credit of those paths fell from 10.5 to 5.2 ps at FF,
because the 5% derates now count over two more buffers on each side.

Mean terms of the hold check at FF over the 768 shift endpoints of
stages 1 to 2, 3 to 4 and 4 to 5, in ps:

=========================  ==============  =============
term                       release-run-5   trial 4
=========================  ==============  =============
launch clock               146.25          148.14
clock-to-Q                 33.41           34.15
data wire                  0.32            0.43
capture clock              168.94          171.06
library hold time          5.33            5.21
reconvergence credit       10.50           5.23
slack                      +6.20           +1.69
endpoints below 5 ps       361             616
=========================  ==============  =============

The credit lost 5.27 ps, more than the 4.51 ps of slack lost, and the
other terms together gained 0.76 ps. The data paths are
not shorter. The launch and capture registers stand 6.0 um apart on
average in the trial against 4.5 um in the release, clock-to-Q is 0.7 ps
longer, and every register on these paths is an ``SDFHx1`` in both
builds. The clock slews at the registers (16.7 to 19.0 ps) and the skew
timed without derates (7.0 ps in both) are unchanged.

A median path from stage 3 to stage 4 in ``release-run-5`` runs both
clocks through ``clkbuf_leaf_2_clk``::

     10.00  178.18   clock uncertainty
    -10.53  167.65   clock reconvergence pessimism
      5.37  173.02   library hold time
              7.36   slack (MET)

In the trial, the capture clock of such a path comes through
``clkbuf_1_0__f_clk`` and ``clkbuf_leaf_3_clk``::

     19.69   64.72 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
     23.18   87.90 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)
     10.00  182.67   clock uncertainty
     -5.23  177.44   clock reconvergence pessimism
      4.94  182.38   library hold time
              0.93   slack (MET)

The sign stages show the same split. The gate of ``g_sign_delay[7]``
hangs on ``clkbuf_1_0__f_clk`` and those of stages 8 to 10 on
``clkbuf_1_1__f_clk``, and 55 of the 64 shifts from stage 7 to 8 fall
below the margin (none in the release).

Shift endpoints below the 5 ps margin at FF, by stage pair:

==========  ===============  =========  ===================
stages      release-run-5    trial 4    trial 4, one leaf
==========  ===============  =========  ===================
1 to 2      144              215        152
2 to 3      103              81         81
3 to 4      47               202        78
4 to 5      170              199        82
5 to 6      160              159        159
6 to 7      2                36         7
7 to 8      0                55         0
8 to 9      0                4          7
9 to 10     5                11         11
total       631              962        577
==========  ===============  =========  ===================

Fix
---

Each pipeline's clock gates should share one leaf of the gate tree. A
step in ``flow/cts.tcl`` after the tree is built, ahead of the gate
balance, would move the clock pin of each gate in a named group
(``u_decoder.g_value*`` and ``u_decoder.g_sign_delay*``) onto the net that
clocks most of the group. The last column above and the table below come
from that move on the trial's clock tree database, with the gates of
stages 1 and 4 moved onto ``clknet_leaf_2_clk`` and that of sign stage 7
onto the net of stages 8 to 10, followed by the stage's setup and hold
repair.

==================================  ==========  ===============
figure at the clock tree            trial 4     trial 4, moved
==================================  ==========  ===============
endpoints below 5 ps at FF          1,511       1,108
decoder D endpoints below 5 ps      1,038       654
hold buffers                        1,600       1,227
decoder own-register buffers        1,031       684
setup WNS after repair              +0.72 ps    +0.72 ps
design area                         6,427 um2   6,400 um2
==================================  ==========  ===============

The move costs little. The heavier leaf takes the value gates' clock pins
4 to 6 ps later at SS (1.6 to 2.1 ps at FF). The lighter leaf brings the front-end
search gate earlier, which put one endpoint at -6.5 ps of setup, and the
setup repair recovered it with one threshold swap. The decoder then takes
684 buffers at the clock tree, against 689 in ``release-run-5``.

Not checked
-----------

Only the clock tree stage was timed, on databases with their hold buffers
removed, so global route (77 decoder buffers in the trial, 56 in the
release), the routed repair and sign-off were not run with the move. The
step itself was not written into ``flow/cts.tcl``, and the gate balance
was not run again after the move. The 160 shifts from stage 5 to 6 stay
below the margin in every build. The balance's delay buffer in front of
the stage 6 gate puts its registers 16.6 ps after those of stage 5 at SS in the trial,
and that was not changed. The earlier count with equal launch and capture clocks kept
its growth, most likely because equal arrivals leave the reconvergence
credit as built. That was not rerun.
