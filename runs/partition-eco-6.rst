partition-eco-6
===============

The ECO revision built again on the routed base partition of
``partition-route-5`` with ``make gds views LEVEL=stc_partition
REVISION=eco`` (ECO stage on 4 threads), after two changes to the stage
and one to the ECO port bench, then signed off with ``signoff run
signoff/stc_partition_eco.toml``.

Changes
-------

``partition-eco-5`` missed hold by 14.2 ps at FF on the scan links of two
new registers, because the stage linked each new register ahead of the
nearest scan flop, and for two of them that flop hung on a clock leaf about
35 ps later. The stage now links each new register ahead of the nearest
scan flop on its own clock leaf (``flow/eco/apply.tcl``)::

    eco: u_decoder.skip_writeback_b$_SDFFE_PN0P_ linked ahead of row_write_data\[127\]$_DFF_P_ on clknet_leaf_9_clk_regs
    eco: u_decoder.skip_writeback_front\[1\]$_SDFFE_PN0P_ linked ahead of row_receive\[23\]$_DFF_P_ on clknet_leaf_55_clk_regs
    eco: 4 flops linked ahead of 3 scan flops, 2 inverters added
    eco: 44 cells added, 2 removed, 0 moved

The hold step (``flow/eco/hold.tcl``) now stops when hold is met, so that
the routed ECO stays as it is. It did so in this run::

    eco: before hold repair, setup WNS 1.1 ps, hold WNS 1.1 ps
    eco: hold met, no buffers added

The sign-off mutants check builds the extra benches against a flattened,
mutated netlist, where ``dut.u_decoder`` does not exist, so the ECO port
bench did not build there. Its ECO checks now read only the partition's
ports. The column half of each codeword at the decoder input is the
partition's own ``ring_next_rd_data`` one cycle earlier (the bench loops
the ring back), and the row half comes from the bench's copy of the slot,
which loads, column reads and column writebacks keep exact. Two crafted
blocks give codewords on both sides of every term of the skip rule. The
check that reads the decoder's inputs through the hierarchy moved to a
bench of its own, ``stc_partition_skip_tb``, which ``make
signoff-eco-checks`` runs on the RTL. On the ECO RTL the port bench passes
seeds 1 to 4. It fails on the base RTL and on six hand-made mutants of the
skip logic (threshold 4 and 6, parity or syndrome term dropped, one
codeword's flag used for both), each at its first crafted pair.

Results
-------

===============================  ========================  ========================
figure                           partition-eco-5           partition-eco-6
===============================  ========================  ========================
cells added, removed, moved      44, 2, 0                  44, 2, 0
nets given to the router         85                        84
router violations by pass        737, 294, 274, 4, 1, 0    744, 298, 265, 4, 1, 1, 0
                                                           (4,220 s on 4 threads)
setup WNS, flow, SS              +1.1 ps                   +1.1 ps
hold WNS, flow, FF               -14.2 ps                  +1.1 ps
===============================  ========================  ========================

Sign-off::

    SIGNOFF FAIL stc_partition_eco (not signed off): 28 passed; failed:
    mutants, slack; not applicable: antenna, rebuilt, levels, faults

Both failures were the rows of ``signoff/pending`` for the previous run
(``nothing fails under the pending row ...: remove the row``), and every
other item of both checks passed. The rows are now removed.

=====================  ========================  ==========================
item                   partition-eco-5           partition-eco-6
=====================  ========================  ==========================
equivalence            6 of 6, every point       6 of 6, every point
                       proved                    proved (4,762 registers,
                                                 329 outputs, 1,152 macro
                                                 inputs)
frozen                 5 of 5                    5 of 5 (outline, pins,
                                                 ports, clock tree, the
                                                 four new flops listed)
goals                  44 added, 0 moved         44 added, 0 moved (200
                                                 at most)
setup, SS              +1.23 ps                  +1.30 ps
hold, FF               -14.2 ps                  +1.13 ps
hold, SS               -12.4 ps                  +8.27 ps
port skew, SS          not recorded              22.3 ps
DRC, LVS               0, pass                   0, pass
IR drop                0.431%                    0.431% (VDD), 0.425% (VSS)
mutants                could not build           29 of 30 (all), 18 of 20
                                                 (control, 1 proved
                                                 equivalent)
power, TT, workload    75.47 mW                  75.47 mW
=====================  ========================  ==========================

The three surviving mutants (16, 90 and 96) are the base revision's
survivors 16, 90 and 95 in the same RTL lines, listed with their reasons in
``mutants.rst``. The ECO slice was not signed off in this run; it is signed
off from the release run.
