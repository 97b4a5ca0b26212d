memory-gates-test
=================

Every SRAM clock pin of both levels is gated by its port's accesses through
``stc_clock_gate``, as the specification, section Memory clock gates,
describes. A gate whose enable is stuck at 1 clocks its macros in every
cycle. That costs power and changes no output, so a bench that reads only the
ports cannot see it, and sign-off's mutant check left one such mutant
standing::

    survivor 93 (control): rtl/stc_partition.sv:302: u_write_gate_b01.en stuck at 1

Test
----

``tests/unit/run_memory_gates.sh`` builds ``tests/unit/stc_memory_gates_tb.sv``
with Verilator 5.046 and the macro models in ``tb/models``, and runs three
seeds. The bench holds one ``stc_partition`` with its ring looped back and one
``stc_slice`` on the same ``clk``, driven as in the scan_out test, except that
the slice takes the 24 blocks of the workload stream case
(``tests/cases/workload_llr.hex``), so that codewords converge as they do in
the workload run. Both benches include the instances and the traffic drivers
from ``tests/unit/stc_unit_traffic.svh``. A checker is bound into every
``stc_partition`` (the bench's own and the slice's four) and into
``stc_slice``. It takes each macro's clock
pin and port enable by hierarchical reference (``u_bank_a0.u_macro.rclk``
with ``ren_in``, ``u_llr_ram_0.u_macro.clk`` with ``ce_in``, and so on),
samples the enables and ``scan_en`` at every rising ``clk`` edge, and counts
the pin's rising edges up to the falling edge. A pin must rise once or not at
all in each cycle, as follows.

==============================  =======================================  ==============
pins                            scan_en low                              scan_en high
==============================  =======================================  ==============
``rclk`` of the eight banks     exactly when its ``ren_in`` is 1         in every cycle
``wclk`` of the eight banks     when its own ``wen_in`` or its facing    in every cycle
                                bank's ``wen_in`` is 1, never otherwise
``clk`` of the six slice SRAMs  exactly when its ``ce_in`` is 1          in every cycle
==============================  =======================================  ==============

The write rule admits the facing bank, because the two banks share a write
gate and a bus load writes banks ``n`` and ``n + 1`` in each beat. In half of
its beats it writes only one bank of a pair (banks 1 and 2, or 3 and 0), and
the other bank's edge is counted as idle. The test also fails if a macro's
port is never enabled with ``scan_en`` low, or a gate never sees a shift
cycle.

The sections are power-up with ``scan_en`` random (24 cycles), both resets low
for 60 cycles, the traffic with ``scan_en`` low, the same traffic with
``scan_en`` held for random runs of 1 to 16 cycles (8 blocks at the slice),
and a second reset with ``scan_en`` random. The write clock edges per block
are those of the 32 register files of the slice's partitions over the traffic
with ``scan_en`` low, from the first ``llr_`` beat to the last block on
``hd_`` after the flush, divided by the blocks sent on ``hd_``.

Run it from the repository root::

    tests/unit/run_memory_gates.sh

``UNIT_RTL`` selects another RTL directory, ``UNIT_OUT`` the build directory,
``SEEDS`` the seeds and ``STREAM`` the stream case. The build took 51 s with
two jobs, and a seed ran in about 1 s.

Results
-------

The test passed in all three seeds on the RTL of commit ``5ae6c82``
(unchanged since ``83ba99c``) and on the ECO revision's RTL made from it by
``eco/apply.sh``. Seed 1 of the base revision::

    stc_slice P0 to P3: 165860 wclk edges and 162788 writes for 24 blocks
    wclk edges per block 6910.83, P0 1630.83, P1 1760.00, P2 1760.00, P3 1760.00
    run_memory_gates: PASS

Seed 1 of the ECO revision::

    stc_slice P0 to P3: 83124 wclk edges and 80052 writes for 24 blocks
    wclk edges per block 3463.50, P0 842.83, P1 967.33, P2 836.00, P3 817.33
    run_memory_gates: PASS

========  ==========  =======  ===============  ====================  ================
revision  wclk edges  writes   idle wclk edges  wclk edges per block  writes per block
========  ==========  =======  ===============  ====================  ================
base      165,860     162,788  3,072            6,910.83              6,782.83
ECO       83,124      80,052   3,072            3,463.50              3,335.50
========  ==========  =======  ===============  ====================  ================

The ECO revision takes 49.9% fewer write clock edges per block on the
workload stream. The idle edges are those of the bus loads, 128 per block in
both revisions. Seed 2 gave 6,912.00 and 3,464.67 edges per block, and seed 3
the figures of seed 1.

The counts below are seed 1's over the whole run. Edges are the cycles in
which the gate's pins rose, and accessed cycles those in which at least one
of its macros was enabled with ``scan_en`` low. Every gate of a level saw the
same shift cycles, 2,694 at the bench's partition and at the slice and 10,776
over P0 to P3, and in every row the edges are the accessed cycles plus the
shift cycles. No pin missed an edge or took an extra one. The partition rows
are the same in both revisions, because the bench loads its partition with
random data, which never converges. Of the gates left out, the read gates of
slot B took 3,334 edges at the bench's partition and 34,831 over P0 to P3,
the gates of banks 2 and 3 came within 2 edges of those of banks 0 and 1, and
``g_llr_gate[1]`` and ``g_hd_gate[1]`` took 6,296 and 4,461 edges.

===================  ====================  ======  ======  ========  =========  ====
level                gate                  edges   edges,  accessed  accessed,  idle
                                                   ECO               ECO
===================  ====================  ======  ======  ========  =========  ====
stc_partition        ``u_read_gate_a01``   3,335   3,335   641       641        0
stc_partition        ``u_write_gate_a01``  3,462   3,462   768       768        84
stc_partition        ``u_write_gate_b01``  3,388   3,388   694       694        94
stc_slice, P0 to P3  ``u_read_gate_a01``   34,831  34,831  24,055    24,055     0
stc_slice, P0 to P3  ``u_write_gate_a01``  34,077  24,018  23,301    13,242     891
stc_slice, P0 to P3  ``u_write_gate_b01``  35,262  24,637  24,486    13,861     918
stc_slice            ``g_llr_gate[0]``     6,294   6,294   3,600     3,600      0
stc_slice            ``g_hd_gate[0]``      4,480   4,480   1,786     1,786      0
===================  ====================  ======  ======  ========  =========  ====

Mutants
-------

Six mutants, each one line in a copy of the base RTL, failed in all three
seeds. Missing and extra edges are counted at each macro pin, so a wrong
cycle at a gate of two macros counts twice. The counts are seed 1's, at the
bench's partition and over the slice with its partitions.

=================  ===========================================  ======================  =======================  =======
mutant             enable of the gate                           partition               slice                    verdict
=================  ===========================================  ======================  =======================  =======
survivor 93        ``u_write_gate_b01``: ``1'b1``               23,568 extra ``wclk``   50,852 extra ``wclk``    FAIL
read gate at 1     ``u_read_gate_a01``: ``1'b1``                23,674 extra ``rclk``   51,714 extra ``rclk``    FAIL
top gate at 1      ``g_hd_gate[1]``: ``buffer == 1 ||           none                    10,711 extra ``clk``     FAIL
                   hd_ram_enable[buffer]``
write gate at 0    ``u_write_gate_a23``: ``1'b0``               1,534 missing ``wclk``  46,598 missing ``wclk``  FAIL
top gate at 0      ``g_llr_gate[0]``: ``buffer != 0 &&          none                    7,200 missing ``clk``    FAIL
                   llr_ram_enable[buffer]``
one bank's enable  ``u_write_gate_a01``: ``write_enable_a[0]``  84 missing ``wclk``     886 missing ``wclk``     FAIL
=================  ===========================================  ======================  =======================  =======

Survivor 93, seed 1::

    stc_memory_gates_tb.partition.u_write_gate_check: u_bank_b0.u_macro.wclk rose 1 times at 0.444 ns (wen_in 0, gate 00, scan_en 0)
    wclk edges per block 8435.50, P0 2012.00, P1 2141.17, P2 2141.17, P3 2141.17
    stc_partition      u_write_gate_b01    15172      694     2694       94        0    23568
    FAIL stc_partition: 23568 missing or extra wclk edges (13473.180 ns)
    run_memory_gates: FAIL, 3 of 3 seeds

The last mutant leaves bank 1 unclocked only in the load beats that write
bank 1 without bank 0, so it shows in the bus loads alone.

Not checked
-----------

The specification, section Memory clock gates, says that a clock edge
reaches a macro exactly in the cycles in which it acts. That holds for the
read clocks and the slice's SRAMs, but a write clock takes 128 edges per
block at a bank that a bus load leaves idle (1.9% of the write clock edges
in the base revision and 3.7% in the ECO revision). A gate for each bank
would remove them. The bench checks the RTL, not the netlist's clock gate
cells and their buffers, and Verilator simulates two states, so an unknown
enable or clock cannot show. Edges are counted per cycle, so a glitch shows
only as a second rising edge in the cycle. The mutants were written by hand
and are not part of sign-off's mutant set.
