decoder-leaf-1
==============

The clock tree stage now hangs each named group of clock gates on one net
of the tree. The groups are set in the partition's settings
(``shared_leaf_gates``), one pattern a group, and the partition names the
value stage gates (``u_decoder.g_value*``) and the sign stage gates
(``u_decoder.g_sign_delay*``). The step in ``flow/cts.tcl`` runs after the
tree is built and the far leaves are moved, ahead of the memory gate taps
and the gate balance. It finds the net that clocks most of a group's gates
and moves the clock pins of the others onto it. A pattern that matches no
clock gate stops the stage, and a level without groups (the slice) skips
the step. This follows the cause traced in decoder-hold.

The stage was run twice at 4 threads on the placed database of
``release-run-6``, once unchanged and once with the step. The unchanged
run repeats that run's own ``cts.log`` figure for figure (1,607 hold
buffers, setup WNS +1.3 ps, 6,427 um2). With the step, the tree builder's
gates moved as follows::

    cts: u_decoder.g_value\[1\].u_gate.u_icg moved from clknet_leaf_3_clk onto clknet_leaf_2_clk
    cts: u_decoder.g_value\[4\].u_gate.u_icg moved from clknet_leaf_3_clk onto clknet_leaf_2_clk
    cts: u_decoder.g_value*, 6 clock gates on clknet_leaf_2_clk, 2 moved
    cts: u_decoder.g_sign_delay\[7\].u_gate.u_icg moved from delaynet_4_clk onto delaynet_1_clk
    cts: u_decoder.g_sign_delay*, 4 clock gates on delaynet_1_clk, 1 moved

Results
-------

The stage figures come from each run's ``cts.log`` and
``reports/cts_skew.rpt``, the groups from ``flow/checks/hold_buffers.tcl``
on each ``cts.odb``.

=====================================  ===============  ================
figure at the clock tree stage         release-run-6    decoder-leaf-1
=====================================  ===============  ================
hold endpoints found by repair         1,531            1,031
hold buffers                           1,607            1,102
decoder own registers                  1,033            567
decoder scan inputs                    191              157
SRAM inputs                            9                9
other groups                           374              369
gate balance delay buffers             5                4
clock buffers                          423              422
setup WNS after the stage              +1.3 ps          +0.2 ps
setup TNS after the stage              0                0
hold WNS after the stage               +4.6 ps          +5.0 ps
design area                            6,427 um2        6,391 um2
register latency at SS                 285.2 to 319.8   285.9 to 319.8
                                       ps, mean 298.3   ps, mean 298.6
setup skew (``cts_skew.rpt``)          187.81 ps        184.66 ps
=====================================  ===============  ================

The setup repair ended at -0.001 ps on ``ring_write_valid`` (release:
+1.255 ps), and the stage closed at +0.2 ps after hold repair and
legalization. The worst setup path is now the ring input port
``ring_next_wb_valid`` into ``ring_write_valid``, and that of the release
ends at ``u_decoder.g_front[0].u_front_end.candidate_magnitude[15]``.

The clock tree databases were also timed with their hold buffers removed,
at FF with the flow's constraints and placement parasitics. Shift
endpoints below the 5 ps margin, by stage pair:

==========  ===============  ===============
stages      release-run-6    decoder-leaf-1
==========  ===============  ===============
1 to 2      215              156
2 to 3      81               81
3 to 4      202              84
4 to 5      199              85
5 to 6      159              0
6 to 7      36               63
7 to 8      55               0
8 to 9      4                10
9 to 10     11               11
total       962              490
==========  ===============  ===============

Endpoints below the margin fell from 1,511 to 1,004 in all, and on the
decoder's D pins from 1,038 to 567.

The pair from stage 5 to 6 clears because the gate balance no longer
delays the stage 6 gate. In ``release-run-6`` it put ``clkbuf_gate_delay_1``
in front of that gate, and its registers came at 312.8 ps at SS against
296.2 ps for stage 5, so 159 shifts fell below the margin and took 169
hold buffers. With six gates on ``clknet_leaf_2_clk`` the stage 6
registers come at 292.4 ps, within the balance's 6 ps of the ungated
registers' 294.6 ps, and no buffer is added. That leaves 3.8 ps before the
balance would delay the gate again. The shifts from stage 6 into sign
stage 7 lost some of that gain (36 to 63 endpoints), because the value
and sign groups stand on different nets and those paths keep 7.4 ps of
reconvergence credit.

Own check
---------

``flow/checks/shared_leaf_gates.tcl`` reads the clock tree database and
traces each gate's clock pin back through delay buffers that drive it
alone, such as the gate balance's, to the net it branches from. Every gate
of a group must branch from one net. A group that matches no clock gate
and a level that names no groups both fail. ``make cts`` runs it after the
stage at the partition. On the clock tree database of ``release-run-6``
it fails::

    check: FAIL u_decoder.g_value*: 2 on clknet_leaf_3_clk (u_decoder.g_value\[1\].u_gate.u_icg, u_decoder.g_value\[4\].u_gate.u_icg)
    check: FAIL u_decoder.g_value*: 4 on clknet_leaf_2_clk (u_decoder.g_value\[2\].u_gate.u_icg, ...)
    check: FAIL u_decoder.g_sign_delay*: 3 on delaynet_1_clk (...)
    check: FAIL u_decoder.g_sign_delay*: 1 on delaynet_4_clk (u_decoder.g_sign_delay\[7\].u_gate.u_icg)
    check: shared clock gate nets FAIL, 4 findings over 10 gates

On the new database it passes::

    check: u_decoder.g_value*, 6 clock gates from clknet_leaf_2_clk
    check: u_decoder.g_sign_delay*, 4 clock gates from delaynet_1_clk
    check: shared clock gate nets PASS, 10 gates in 2 groups

With an extra pattern ``u_decoder.g_parity*`` in the settings, the check
failed (``u_decoder.g_parity* matches no clock gate``) and so did the
stage (``shared_leaf_gates pattern u_decoder.g_parity* matches no clock
gate``). Without the setting, the check failed with ``stc_partition names
no shared_leaf_gates``. The memory clock gate check passes on the new
database.

Next group
----------

After the decoder, the largest group of the stage's hold buffers is the
ring and row exchange's ``row_write_data`` registers, with 132 buffers
(138 by first endpoint) and 120 D pins below the margin at FF in both
builds. Every one is launched by ``u_decoder.out_row``, which the
extrinsic stage's output gate clocks. Terms of the median path
(``u_decoder.out_row[52]`` to ``row_write_data[52]``) and the means over
the 120 endpoints, at FF, in ps:

=========================  ===========  ==============
term                       median path  mean of 120
=========================  ===========  ==============
launch clock               148.12       148.95
clock-to-Q                 32.19        32.72
data (one inverter)        6.87         5.43
capture clock              171.61       171.79
clock uncertainty          10.00        10.00
library hold time          6.04         6.20
reconvergence credit       0.00         0.00
slack                      -0.46        -0.89
=========================  ===========  ==============

The launch clock runs through ``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``,
``clkbuf_leaf_1_clk``, the output gate and three levels of its own tree.
The capture clock runs through ``delaybuf_9_clk``, ``delaybuf_10_clk``,
``clkbuf_regs_0_clk`` and four levels of the register tree. The two paths
share only the ``clk`` port, so the credit is zero and the 5% derates
count over both full paths. Timed without derates, the same path has its
capture at 163.44 ps and its launch at 155.92 ps and keeps +17.56 ps, and
none of the 120 endpoints falls below the margin. The miss therefore
comes from on-chip variation over two clock paths that never meet, not
from skew or a short data path.

Through routing
---------------

The release 1.2 candidate (``release-candidate-1``) ran the step through
routing in both revisions. Its partition holds 1,585 hold buffers at the
end (release 1.1: 1,742), of which the decoder's own registers take 690
(1,111) and its scan inputs 149 (210); the ECO adds none. The stage moved
two value gates::

    cts: u_decoder.g_value*, 6 clock gates on clknet_leaf_2_clk, 2 moved
    cts: u_decoder.g_sign_delay*, 4 clock gates on clknet_leaf_0_clk, 0 moved
    check: shared clock gate nets PASS, 10 gates in 2 groups

The load bus inputs took 308 buffers against 117, so the whole partition
gained less than the decoder did. Cell area is 4,522.6 um2 (release 1.1:
4,518.1) and power 66.42 mW base and 57.70 mW ECO (66.40 and 57.68), so
neither was recovered in total. The hold buffers hold 115.6 um2 of the
candidate's cells; release 1.1's split by cell group was not measured.

Not checked
-----------

The first runs of this record took only the clock tree stage, and the
section above gives the candidate's figures after routing. The step was not run at the slice, where it does nothing because the
slice names no groups. The stage timings and the counts by stage pair
come from one placed database. A fresh timing session of each written
database gives setup WNS +0.72 ps (release) and +1.68 ps (new) and hold
WNS +3.71 ps and +4.00 ps, against the logs' figures, and these were not
reconciled. Putting the value and sign groups on one net, which would
take up the shifts from stage 6 to 7, was not tried, since the two groups
stand 35 to 45 um apart.
