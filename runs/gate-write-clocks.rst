gate-write-clocks
=================

The memory gate test counts the write clock edges of the slice's 32 register
files on the RTL, 6,910.83 per block in the base revision and 3,463.50 in
the ECO revision (``memory-gates-test``). This run counts them in gate-level
simulation of the trial routed partitions, so that the saving is shown on
the netlist's own clock gate cells and clock buffers.

Test
----

``tests/gates/run_write_clocks.sh`` builds ``tests/gates/stc_write_clocks_tb.sv``
with Verilator 5.046 four times: on the base RTL, on the base RTL's
``stc_slice`` with every ``stc_partition`` taken from
``build/stc_partition/final.v``, on the ECO revision's RTL (``build/eco/rtl``
from ``eco/apply.sh``), and on that RTL's ``stc_slice`` with
``build/eco/stc_partition/final.v``. The ASAP7 cells and the clock gate come
from ``tests/scan/cell_models.sh`` and the macros from ``tb/models``. The
simulation has no delays.

The bench includes the traffic of ``tests/unit/stc_unit_traffic.svh`` and
runs the first section of the memory gate test: power-up, both resets for
60 cycles, then the 24 blocks of ``tests/cases/workload_llr.hex`` with
APB reads of STATUS, a flush, and the loop-back partition's own traffic.
``scan_en`` and both ``scan_in`` buses are forced to 0 for the whole run.
The drivers still draw their random values, so the traffic is the memory
gate test's. A counter bound into every ``fakeregfile_64x64`` counts the
rising edges of ``wclk`` and the edges at which ``wen_in`` is 1, and adds
them at the next falling ``clk`` edge, as the memory gate test does. It finds
its partition in its instance path (``u_partition_0.\u_bank_a0.u_macro`` in
the netlist). The window runs from the first ``llr_`` beat to the last
``BLOCKS_OUT`` read, and the blocks are those sent on ``hd_``. The bench also
folds the ``hd_`` beats of the window into a signature.

The script passes only if, at every seed, each netlist gives the edges,
writes, blocks and ``hd_`` signature of its own RTL, and the ECO netlist
takes fewer edges per block than the base netlist. You run it from the
repository root::

    tests/gates/run_write_clocks.sh

``BASE_NETLIST``, ``ECO_NETLIST``, ``BASE_RTL`` and ``ECO_RTL`` select the
inputs, ``SEEDS`` the seeds (1 2 3 by default), ``STREAM`` the stream case,
``JOBS`` the build jobs and ``GATES_OUT`` the build directory
(``build/write_clocks``). Each netlist bench took about 210 s to build with
three jobs and 4 s to run a seed.

Results
-------

Netlists ``build/stc_partition/final.v`` (MD5
``4a81bb083e0eb6611b6b808a5b713805``) and ``build/eco/stc_partition/final.v``
(MD5 ``e7baad068602c83a326f036b23ea1994``), seed 1::

    base_gates: stc_slice P0 to P3: 165860 wclk edges and 162788 writes for 24 blocks
    base_gates: wclk edges per block 6910.83, P0 1630.83, P1 1760.00, P2 1760.00, P3 1760.00
    eco_gates: stc_slice P0 to P3: 83124 wclk edges and 80052 writes for 24 blocks
    eco_gates: wclk edges per block 3463.50, P0 842.83, P1 967.33, P2 836.00, P3 817.33
    write_clocks: netlist counts and hd_ output equal the RTL's in both revisions, ECO below base, seeds 1 2 3
    write_clocks: PASS

========  ======  ==========  =======  ====================  ================
revision  model   wclk edges  writes   wclk edges per block  writes per block
========  ======  ==========  =======  ====================  ================
base      RTL     165,860     162,788  6,910.83              6,782.83
base      routed  165,860     162,788  6,910.83              6,782.83
ECO       RTL     83,124      80,052   3,463.50              3,335.50
ECO       routed  83,124      80,052   3,463.50              3,335.50
========  ======  ==========  =======  ====================  ================

Seeds 2 and 3 gave the same counts. The routed ECO partition takes 49.9%
fewer write clock edges per block, as the RTL does, and the 3,072 edges
without a write (128 per block) are the same in both revisions. The
``hd_`` signatures were ``501491efe715af82`` in the base revision and
``409411e7f515afd2`` in the ECO revision over 1,536 beats, equal between
each netlist and its RTL. The revisions differ in six beats by one or two
bits, since a skipped codeword keeps its values, and the ECO revision has
expected outputs of its own.

The figures equal the memory gate test's at seed 1. That test gave 6,912.00
and 3,464.67 at seed 2, where this bench gives 6,910.83 and 3,463.50. That
test shifts with random ``scan_en`` before the reset, and the state that the
reset leaves alone then differs. A copy of this bench without the forcing,
built on the base RTL, gave 6,912.00 at seed 2 (165,888 edges and the same
162,788 writes) and 6,910.83 at seeds 1 and 3.

The synthesized netlists (``build/stc_partition/synth.v``, MD5
``31a1d59a6a187c4cf714e2cbc7d277cf``, and ``build/eco/stc_partition/synth.v``,
MD5 ``9bab469b1dabf88444ad4da3d473ee66``) gave the same counts and
signatures at seeds 1 to 3, and the script passed on them too.

Negative run
------------

With the base netlist given as both revisions
(``ECO_NETLIST=build/stc_partition/final.v SEEDS=1``), the script failed::

    eco_gates: wclk edges per block 6910.83, P0 1630.83, P1 1760.00, P2 1760.00, P3 1760.00
    write_clocks: seed 1, eco netlist counts 165860 162788 24, RTL counts 83124 80052 24 (edges, writes, blocks)
    write_clocks: seed 1, eco netlist hd_ signature 501491efe715af82 1536, RTL 409411e7f515afd2 1536 (signature, beats)
    write_clocks: seed 1, the ECO netlist's wclk edges per block are not below the base netlist's
    write_clocks: FAIL, 3 mismatches over seeds 1

Not checked
-----------

The simulation has no delays and two states. No SDF was read, so a glitch
or a late edge at ``wclk`` from the clock tree cannot show, and an unknown
enable reads as 0 or 1. The clock gate cells are the behavioural latch
models of ``tests/scan/cell_models.sh``, not the Liberty's timing. The shift
sections of the memory gate test, the read clocks and the slice's SRAM
clocks were not run on the netlist. The ``hd_`` output was compared between
each netlist and its RTL, not against the stream case's expected output.
The netlists are the trial routed partitions. The slice above them is RTL,
not ``build/stc_slice/final.v``.
