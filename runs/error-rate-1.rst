error-rate-1
============

The bench's cases hold too few blocks to tell the two revisions' error rates
apart (the workload case decodes with 77 bit errors on ``hd_`` in the base
revision and 83 in the ECO revision). This run gives the decoded bit error
rate of both revisions against Eb/N0 from the reference model, with both
revisions decoding the same channel values, on commit 6ebd833 with
``LIST_SIZE`` 8.

Method
------

``model/error_rate.py`` draws streams of 24 blocks, as in the workload case,
with the model's encoder and its AWGN channel at scale 1.0. Each stream
ends with a flush and has its own seed, made from the run's seed, the Eb/N0
and the stream's number. The model's window decoder decodes every stream
once as the base revision and once as the ECO revision, and the hard
decisions of the 56 payload columns (``hd_data`` bits 55 to 0) are compared
with the sent bits. A bit that is wrong in one revision and right in the
other is counted as discordant.

The per-bit intervals are Clopper-Pearson intervals that take every bit as an
independent trial. They are too narrow, because the errors of a block come in
bursts and the blocks of a stream are coupled through the staircase, so the
stream is the independent unit. The per-stream intervals are percentile
intervals of 4,000 bootstrap samples of whole streams. The paired per-bit
interval of ECO - base is the exact McNemar interval, a Clopper-Pearson
interval on the ECO-only share of the discordant bits scaled by the
discordant count. The paired per-stream interval is the bootstrap of the
per-stream difference.

Before it decodes, the script regenerates the workload case by the same
stream path and compares it with the committed files::

    workload check: base 1536 hd_data beats, 0 differ from workload_hd.hex, 77 bit errors on hd_
    workload check: ECO  1536 hd_data beats, 0 differ from workload_hd_eco.hex, 83 bit errors on hd_

With one ``hd_data`` digit changed in a copy of ``workload_hd_eco.hex``, the
check reported 1 differing beat and the script stopped with exit code 1.

Run
---

The run took 28 min 23 s of wall time on 4 processes (6,541 s of CPU time)::

    python3 model/error_rate.py --ebn0 4.0,4.25,4.5,4.75,5.0,5.25,5.5 \
        --blocks 480,960,7200,9600,19200,48000,19200 --seed 1 --processes 4 \
        --out OUT

It peaked at 7.6 GB of memory in the block bootstrap. The bootstrap now
draws its samples in groups, and it gives the same intervals on this run's
block records at every point and in every table.

Results
-------

Payload bits of every block:

==========  ======  ===========  ===========  ========  ====================  ====================  ==========  ========  ====================  ====================
Eb/N0 (dB)  blocks  bits         base errors  base BER  base 95% per bit      base 95% per stream   ECO errors  ECO BER   ECO 95% per bit       ECO 95% per stream
==========  ======  ===========  ===========  ========  ====================  ====================  ==========  ========  ====================  ====================
4.00        480     1,720,320    24840        1.44e-02  1.43e-02 to 1.46e-02  1.38e-02 to 1.51e-02  24688       1.44e-02  1.42e-02 to 1.45e-02  1.38e-02 to 1.49e-02
4.25        960     3,440,640    21352        6.21e-03  6.12e-03 to 6.29e-03  5.71e-03 to 6.71e-03  21126       6.14e-03  6.06e-03 to 6.22e-03  5.67e-03 to 6.61e-03
4.50        7200    25,804,800   34333        1.33e-03  1.32e-03 to 1.34e-03  1.26e-03 to 1.41e-03  35371       1.37e-03  1.36e-03 to 1.39e-03  1.30e-03 to 1.45e-03
4.75        9600    34,406,400   7362         2.14e-04  2.09e-04 to 2.19e-04  2.00e-04 to 2.28e-04  7769        2.26e-04  2.21e-04 to 2.31e-04  2.11e-04 to 2.40e-04
5.00        19200   68,812,800   4477         6.51e-05  6.32e-05 to 6.70e-05  6.07e-05 to 6.99e-05  4525        6.58e-05  6.39e-05 to 6.77e-05  6.13e-05 to 7.05e-05
5.25        48000   172,032,000  4504         2.62e-05  2.54e-05 to 2.70e-05  2.47e-05 to 2.78e-05  4571        2.66e-05  2.58e-05 to 2.74e-05  2.50e-05 to 2.82e-05
5.50        19200   68,812,800   824          1.20e-05  1.12e-05 to 1.28e-05  1.05e-05 to 1.36e-05  820         1.19e-05  1.11e-05 to 1.28e-05  1.04e-05 to 1.35e-05
==========  ======  ===========  ===========  ========  ====================  ====================  ==========  ========  ====================  ====================

==========  =========  ========  ==========  ===============  ==========  ======================  ======================
Eb/N0 (dB)  base only  ECO only  discordant  blocks with any  ECO - base  paired 95% per bit      paired 95% per stream
==========  =========  ========  ==========  ===============  ==========  ======================  ======================
4.00        5635       5483      11118       461 / 480        -8.84e-05   -2.09e-04 to +3.24e-05  -3.53e-04 to +1.69e-04
4.25        3604       3378      6982        795 / 960        -6.57e-05   -1.14e-04 to -1.78e-05  -1.51e-04 to +2.88e-05
4.50        3434       4472      7906        2655 / 7200      +4.02e-05   +3.35e-05 to +4.69e-05  +2.59e-05 to +5.53e-05
4.75        265        672       937         480 / 9600       +1.18e-05   +1.02e-05 to +1.34e-05  +8.40e-06 to +1.55e-05
5.00        95         143       238         130 / 19200      +6.98e-07   +2.46e-07 to +1.13e-06  -4.36e-08 to +1.41e-06
5.25        54         121       175         90 / 48000       +3.89e-07   +2.39e-07 to +5.27e-07  +1.63e-07 to +6.28e-07
5.50        9          5         14          8 / 19200        -5.81e-08   -1.52e-07 to +6.05e-08  -2.18e-07 to +5.81e-08
==========  =========  ========  ==========  ===============  ==========  ======================  ======================

The ECO revision's payload BER is higher by 3.0% at 4.5 dB and by 5.5% at
4.75 dB, and both paired per-stream intervals exclude 0. At 4.0 and 4.25 dB
the ECO revision is slightly better, within the per-stream intervals, and at
5.0 dB and above the two are within 1.5% of each other. The per-stream
intervals are 2 to 8 times as wide as the per-bit intervals, the most at
4.25 and 4.5 dB.

Counted over every ``hd_data`` bit, as the test case table does, 4.5 dB
gives 1.35e-03 (base) and 1.39e-03 (ECO), with 95% per stream from 1.28e-03
to 1.43e-03 and from 1.32e-03 to 1.47e-03. The workload case's 77 errors in
24 blocks (7.83e-04) lie within the spread of single streams, since 21% of
this run's 300 streams at 4.5 dB have 77 errors or fewer.

Stream start and flush
----------------------

From 4.75 dB up, most errors fall in the last two blocks of a stream. The last
block's bits are covered by one component code only, because no block
follows it, and the first blocks are decoded against the known ``B(0)``.
Payload errors of the base revision by position:

=====  =======  =======  =======  =======  =======
block  4.50 dB  4.75 dB  5.00 dB  5.25 dB  5.50 dB
=====  =======  =======  =======  =======  =======
B(1)   138      45       2        2        0
B(12)  1291     99       14       2        0
B(22)  1387     218      44       9        0
B(23)  2594     918      461      245      25
B(24)  6784     4123     3720     4176     799
=====  =======  =======  =======  =======  =======

Blocks ``B(4)`` to ``B(21)`` of each stream show the rate inside a long
stream:

==========  ======  ========  ========  ==========  =========================
Eb/N0 (dB)  blocks  base BER  ECO BER   discordant  ECO - base, 95% per stream
==========  ======  ========  ========  ==========  =========================
4.00        360     1.52e-02  1.50e-02  8650        -4.69e-04 to +5.74e-05
4.25        720     6.35e-03  6.30e-03  5306        -1.45e-04 to +5.39e-05
4.50        5400    1.16e-03  1.20e-03  6327        +2.56e-05 to +6.16e-05
4.75        7200    7.29e-05  8.29e-05  546         +6.59e-06 to +1.36e-05
5.00        14400   4.46e-06  5.02e-06  53          +1.35e-07 to +1.05e-06
5.25        36000   4.34e-07  4.88e-07  13          -2.33e-08 to +1.55e-07
5.50        14400   0         0         0           0
==========  ======  ========  ========  ==========  =========================

Inside a stream the ECO revision's BER is higher by 14% at 4.75 dB and by
13% at 5.0 dB. At 5.5 dB no block from ``B(4)`` to ``B(21)`` had an error,
and the 95% per-bit upper bound is 7.2e-08 for either revision.

Not reached or not checked
--------------------------

Over every block, 5.5 dB gave 14 discordant bits in 8 blocks, short of 100.
At the discordance rate seen there, 100 would take about 140,000 blocks, or
about 35 minutes of wall time on 4 processes, and this run did not go that
far. Inside the stream (``B(4)`` to ``B(21)``) the count is below 100 at 5.0,
5.25 and 5.5 dB. Discordant bits come in bursts (238 bits in 130 blocks at
5.0 dB), so a count of 100 bits is fewer independent events than it seems.

The figures come from the model alone. ``python3 tests/gen_cases.py --out``
into a scratch folder wrote all 34 files of ``tests/cases`` byte for byte
equal to the committed ones, and the slice bench compares every
``hd_data`` beat of the stream cases with them on the RTL of both revisions
(``release-run-5``). That chain ties the model to the design on the bench's
stream cases only. It does not show that the RTL matches the model on the
blocks of this run. The bench was not run for this record. The channel is
the model's AWGN channel with 4-bit quantization at scale 1.0, and not a
particular demapper. Only ``LIST_SIZE`` 8 and streams of 24 blocks were run.
