scan-out-test
=============

Both levels have scan ports in the RTL, and the RTL drives ``scan_out`` low.
Scan flops replace the functional registers after synthesis and the flow
stitches the chains after placement, so only the scan-inserted netlist drives
``scan_out`` from the chains.

=============  =========  ===========  ============  ======================================================
level          scan_en    scan_in      scan_out      RTL drive of scan_out
=============  =========  ===========  ============  ======================================================
stc_partition  1 bit      8 bits       8 bits        tied to 0
stc_slice      1 bit      9 bits       9 bits        bits 7 to 0 from ``u_partition_3``, bit 8 tied to 0
=============  =========  ===========  ============  ======================================================

The partition port bench no longer checks that ``scan_out`` reads 0, because
sign-off's gate-level simulation runs it on the scan-inserted netlist. Until
this run no test checked the tie-off in the RTL.

Test
----

``tests/unit/run_scan_out.sh`` builds ``tests/unit/stc_scan_out_tb.sv`` with
Verilator 5.046 and the macro models in ``tb/models``, and runs three seeds.
The bench holds one ``stc_partition``, with its ring looped back, and one
``stc_slice`` on the same ``clk``. The instances, clocks, resets and traffic
drivers are included from ``tests/unit/stc_unit_traffic.svh``, as in the
memory gates bench. At every rising and falling ``clk`` edge it
samples ``scan_out`` of both, and of the four partitions inside the slice on
their own ports, because the slice's port shows only the last partition.
``scan_in`` changes in every cycle. ``scan_en`` is held for random runs of 1
to 16 cycles, except in the functional traffic section, where it is 0.
Registers and memories start from random values, so the section before reset
sees a state that no reset has set.

===========================  =======  =============================================================
section                      samples  activity
===========================  =======  =============================================================
before reset                 51       both resets inactive from power-up
through reset                156      ``rst_n`` and ``presetn`` low for 60 ``clk`` cycles, then 16 idle
traffic, scan_en low         10,404   the partition loads, decodes and drains both slots, the slice
                                      takes 8 blocks with APB reads, a flush and the block counters
traffic, scan_en random      10,406   the same traffic
reset, scan_en random        185      both resets low for 60 cycles, then 32 idle
===========================  =======  =============================================================

The functional section must reach every port or the test fails. In each seed
it read 256 ring quarters, 256 answers, 192 flip reports and 128 drain beats
at the partition, and 1,024 ``llr_`` beats, 512 ``hd_`` beats, 66 APB accesses
with none timed out, ``ID`` 0x53544331 and ``BLOCKS_IN`` 8 at the slice. The
design's assertions and the models' checks stay on in every section, and none
fired. The build took 50 to 65 s with two jobs, and a seed ran in 0.29 to
0.49 s.

Run it from the repository root::

    tests/unit/run_scan_out.sh

``UNIT_RTL`` selects another RTL directory, ``UNIT_OUT`` the build directory
and ``SEEDS`` the seeds.

Results
-------

The test passed on the RTL of commit ``6ebd833`` in all three seeds::

    through reset: 156 samples, scan_en high in 90, nonzero in stc_partition 0, stc_slice 0, its partitions 0
    traffic, scan_en low: 10404 samples, scan_en high in 0, nonzero in stc_partition 0, stc_slice 0, its partitions 0
    traffic, scan_en random: 10406 samples, scan_en high in 5212, nonzero in stc_partition 0, stc_slice 0, its partitions 0
    run_scan_out: PASS

Six mutants, each one line in a copy of that RTL, failed in all three seeds.
The sections column names those where ``scan_out`` was not 0 in at least one
seed.

========================  ===============================================================  ================================  ========
mutant                    change                                                           sections                          verdict
========================  ===============================================================  ================================  ========
none                      none                                                             none                              PASS
partition register        ``scan_out = {7'd0, column_receive_valid}``                      before reset, both traffic        FAIL
partition scan_in         ``scan_out = scan_en ? scan_in : '0``                            all but traffic with scan_en low  FAIL
partition drain           ``scan_out = {drain_valid, 7'd0}``                               before reset, both traffic        FAIL
slice register            ``scan_out[8] = drain_merged_valid``                             before reset, both traffic        FAIL
slice scan_in             ``scan_out[8] = scan_in[8]``                                     all                               FAIL
slice bypass              ``scan_out[7:0] = scan_en ? scan_in[7:0] : scan_link[4]``        all but traffic with scan_en low  FAIL
========================  ===============================================================  ================================  ========

The partition drain mutant, seed 1::

    traffic, scan_en low, falling clk edge at 753.912 ns: stc_partition scan_out 10000000 (scan_en 0, scan_in 11110001)
    traffic, scan_en low: 10404 samples, scan_en high in 0, nonzero in stc_partition 256, stc_slice 256, its partitions 1024
    run_scan_out: FAIL, 3 of 3 seeds

The register mutants need traffic, and the ``scan_in`` mutants need
``scan_en`` high, so each section catches a different kind. In a first version
of the bench the slice took three blocks, ``u_partition_3`` then drained
nothing, and the partition mutants reached the slice's port only before reset.
With eight blocks every partition of the window decodes and drains.

Not checked
-----------

Verilator simulates two states, so an unknown ``scan_out`` cannot show.
Icarus does not take the automatic variables declared in the RTL's always
blocks. Before reset a register mutant shows only where its random start
value is 1. The scan-inserted netlist is not simulated here. The mutants were
written by hand and are not part of sign-off's mutant set.
