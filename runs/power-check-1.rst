power-check-1
=============

The partition power estimate of ``tests/power`` ran the ``light`` stream
(24 blocks at Eb/N0 5.5 dB) through the gate-level write clock bench, but
the bench only counted the blocks and beats that left the slice. It never
compared ``hd_data`` with the reference model, so a netlist that decoded the
new stream wrongly would still have given a power figure.

The bench now compares every ``hd_`` beat with the reference model's hard
decisions. ``stc_power_window.sv`` binds ``stc_power_output`` into the
slice, which reads the stream's ``_hd.hex`` (base revision) or
``_hd_eco.hex`` (ECO revision) file, the same expectation that the locked
slice bench uses for the cases of ``tests/cases``. It checks that the file
holds exactly the stream's blocks, that each beat's data equals the file and
that ``hd_last`` is set on row 63 of each block. The first difference stops
the bench with ``BENCH FAIL`` and a nonzero exit status. ``run_power.sh``
takes the revision in ``REVISION`` (``base`` or ``eco``, checked against
the RTL and the expected file's header) and reports no power unless the
bench printed the count of blocks and beats compared. ``gen_stream.py``
already wrote both files through the test generator and now names them in
its log.

Pass
----

``tests/power/run_power.sh`` ran on the release build's routed partitions
(``release-run-6``, base ``final.v`` 33864a64 and ECO ``final.v`` 383c612d
by MD5, each with its ``final.spef``), with the workload and ``light``
streams, 2 jobs, seed 1. The ECO run took ``REVISION=eco`` and the ECO
RTL. Each revision took about five minutes, of which three were the build::

    power: stream light from build/power/cases/light_llr.hex, hd_ against build/power/cases/light_hd_eco.hex
      power_output: comparing hd_ with build/power/cases/light_hd_eco.hex, 24 blocks
      power_output: 24 blocks and 1536 hd_ beats equal to build/power/cases/light_hd_eco.hex
    power: light, with 2.0 mW for each of the 8 register files, 52.40 mW over 5032 cycles

The same bench was also built from the RTL alone, every partition from
``stc_partition.sv``, once with the base RTL and once with the ECO
revision's RTL, and both streams matched their revision's expectation in
full. The base RTL run against the ECO revision's workload expectation
failed at the first beat that the revisions decode differently::

    BENCH FAIL hd_data of block 16 row 39 is 30285929612f43a7, expected 30285929e12f43a7 at 6635.580 ns

===================  ==============  ===========  ======================  ===============
``stc_partition``    stream          expected     ``hd_`` beats compared  P0 total (mW)
P0, final netlist                                 before / after          before / after
===================  ==============  ===========  ======================  ===============
base                 workload        ``_hd``      none / 1,536            66.20 / 66.20
base                 light           ``_hd``      none / 1,536            65.79 / 65.79
ECO                  workload        ``_hd_eco``  none / 1,536            57.47 / 57.47
ECO                  light           ``_hd_eco``  none / 1,536            52.40 / 52.40
===================  ==============  ===========  ======================  ===============

The figures before are those of ``power-converge-1``. The check does not
change the dump, so the estimate is unchanged to the last digit.

Fail
----

A copy of ``light_hd.hex`` with bit 17 of block 10, row 5 inverted was
given in ``EXPECTED`` to a run of the base netlist on the ``light`` stream.
The bench stopped at that beat, and the script stopped before the dump was
read, so no power was reported::

      BENCH FAIL hd_data of block 10 row 5 is 231fbe56a3fe0987, expected 231fbe56a3fc0987 at 5017.644 ns
      FAIL
    power: FAIL, bench exited with status 1 and no PASS, see build/power/flip/light/bench.log

The script's input checks also stopped, before the build, on the ECO RTL
without ``REVISION=eco``, on ``REVISION=eco`` with the base RTL, on an
``_hd_eco.hex`` file given for the base revision, on an ``EXPECTED`` list
shorter than ``STREAMS`` and on a missing expected file. On the RTL bench, a
missing ``+hd_file`` and a file of 12 blocks for the 24-block workload
stopped the bench at the start. With its block count check removed, the RTL
bench given a 25-block file for the 24-block stream ended with
``BENCH FAIL 1536 of 1600 hd_ beats compared``.

Not checked
-----------

The two revisions decode ``light`` to the same hard decisions, so on that
stream the check cannot tell a netlist of the wrong revision. Only the
workload does, and ``REVISION`` is checked against the RTL, not the netlist.
The ``hd_last`` check was not seen to fail, because no expected file can
change the slice's framing. One seed was run.
