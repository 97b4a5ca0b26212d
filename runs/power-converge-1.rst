power-converge-1
================

Sign-off measures power on the locked bench's workload stream at Eb/N0
4.5 dB, where 54.1% of the codeword pairs in the full window skip both
writebacks in the ECO revision. This run gives each revision's partition
power at a second channel condition, Eb/N0 5.5 dB, in which most codewords
converge. It is the project's own estimate from ``tests/power``
(``tests/power/README.rst``), not a sign-off figure.

Stream
------

``python3 tests/power/gen_stream.py`` wrote a 24-block stream at Eb/N0
5.5 dB, scale 1.0, seed 111 (``light``), and counted the reference model's
decoded codewords over the full window of 34 phases::

    gen_stream: light, full window: 6704 of 7104 codewords converged as read (94.4%) in the base revision, 6704 of 7104 (94.4%) in the ECO revision, 5830 skipped (82.1%)
    gen_stream: light, full window: 2839 of 3552 codeword pairs skip both writebacks (79.9%)

=============================  ==============  ==============
full window, 34 phases         workload        light
=============================  ==============  ==============
Eb/N0, seed                    4.5 dB, 101     5.5 dB, 111
channel BER                    1.37e-02        6.23e-03
converged as read              5,796 (81.6%)   6,704 (94.4%)
skipped, ECO revision          4,600 (64.8%)   5,830 (82.1%)
codeword pairs skipping both   1,921 (54.1%)   2,839 (79.9%)
=============================  ==============  ==============

Estimate
--------

``tests/power/run_power.sh`` ran on the release build's routed partitions
(``release-run-6``: base ``final.v`` 33864a64 and ECO ``final.v`` 383c612d
by MD5, each with its ``final.spef``), with both streams, P0 measured over
the full window of 5,032 cycles, 4 jobs. Each revision took about four
minutes. The base revision's log::

    power: groups (mW): sequential 5.58, combinational 4.31, clock 3.90, macro 36.41
    power: workload, with 2.0 mW for each of the 8 register files, 66.20 mW over 5032 cycles
    power: groups (mW): sequential 5.45, combinational 4.03, clock 3.90, macro 36.41
    power: light, with 2.0 mW for each of the 8 register files, 65.79 mW over 5032 cycles

===========================  ========  ========  ========  ========
``stc_partition`` P0 (mW)    base,     ECO,      base,     ECO,
                             workload  workload  light     light
===========================  ========  ========  ========  ========
sequential                   5.58      5.61      5.45      5.48
combinational                4.31      4.25      4.03      3.94
clock                        3.90      3.85      3.90      3.82
register files, Liberty      36.41     27.76     36.41     23.16
register files, analysis     16.00     16.00     16.00     16.00
total, estimate              66.20     57.47     65.79     52.40
sign-off, ``release-run-6``  66.40     57.68     n/a       n/a
===========================  ========  ========  ========  ========

On the workload the estimate lies 0.20 mW below sign-off in the base
revision and 0.21 mW below in the ECO revision (0.3% and 0.4%), most of it
in the register files (sign-off 52.59 and 43.95 mW with the analysis
figure). At Eb/N0 5.5 dB the ECO revision draws 13.39 mW (20.4%) less
than the base revision, against 8.73 mW (13.2%) on the workload. The base
revision writes back every pair, so its register files draw the same at
both conditions, and its logic draws 0.41 mW less at 5.5 dB. Taken at four
partitions, the ECO revision's saving at 5.5 dB is about 53.6 mW a slice.

Not checked
-----------

Only P0 is estimated. The top and the slice were not, so the slice figure
above is the partition saving times four and leaves out the top. Sign-off
has no run at 5.5 dB, so the estimate's error there is assumed to be the
0.2 mW found on the workload, not measured. The bench is the gate-level
write clock bench, whose timing differs from the locked bench by about 19
cycles and whose ``hd_ready`` is random. It checks the blocks that leave
the slice but does not compare ``hd_data`` with the reference model on the
new stream. One seed was run. The register files' 2.0 mW each is a fixed
figure that does not follow the traffic.
