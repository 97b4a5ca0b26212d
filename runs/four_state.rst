four_state
==========

The four-state power-up simulation (``tests/xstate/run.sh``) was run on the
synthesized netlists of the working tree based on commit ``0ce9d00``:
``build/stc_slice/synth.v`` (MD5 ``9edef2ba6cfdb554fa1a9aa4442c09f0``) and
``build/stc_partition/synth.v`` (MD5 ``a37f78bc7a3959df380dff4669583296``).
Every run used Icarus Verilog 13.0.

Runs
----

============================================  ===========================  =========  ========
command                                       outcome                      expected   time (s)
============================================  ===========================  =========  ========
``run.sh``                                    ``XSTATE FAIL``, 28 of 29    pass       79
``vvp -n xstate.vvp +core_reset_edges=6``     29 of 29 known               pass       27
``run.sh --skip-reset rst_n``                 ``XSTATE FAIL``, 2 of 29     fail       60
``run.sh --skip-reset presetn``               ``XSTATE FAIL``, 0 of 29     fail       65
``run.sh`` after the ``hd_last`` reset        ``XSTATE PASS``, 29 of 29    pass       51
============================================  ===========================  =========  ========

The second run reused the bench compiled by the first and lengthened
``rst_n`` by one ``clk`` edge.

Default run
-----------

With both resets at their minimum lengths, ``hd_last`` was unknown in 1 of
639 samples, at 4.440 ns, the first sample after the ``rst_n`` release. The
other 28 signals were known in every sample. ``hd_last`` had no reset. It is loaded from ``fetch_last``, which
follows ``read_row`` and ``send_row``, so it becomes known three ``clk``
edges after ``send_row`` is reset, one edge later than the minimum ``rst_n``
length allows.

The drain collector now clears ``hd_last`` with the core reset, and the
interface description states it. The last run in the table is on the top's
netlist synthesized from that RTL, with the same partition netlist, and
all 29 signals were known in every sample.

The register file models reported 272 unknown write enables after the
``rst_n`` release, the last at 11,988 ps, and none later. In a waveform
dump of P0 from the same bench, the unknown write enable of bank a0 at 5.5 ns
traced back through the synthesized write enable logic to the register that
holds ``phase_x``, which has no reset. The netlist names that register after
the tile ports' ``column_mode``.

Negative runs
-------------

Without ``rst_n``, only ``apb_pready`` and ``apb_pslverr`` were known. Every
signal on ``clk`` was unknown from its first sample to the end.

Without ``presetn``, all 29 signals became unknown, the last of them
(``hd_valid``) at 22.2 ns.
