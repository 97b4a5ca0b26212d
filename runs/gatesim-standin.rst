gatesim-standin
===============

Sign-off's gate-level simulation of ``stc_partition`` starts every register
from random values. The reset is synchronous and passes four registers of
its own, so for the first clock edges the register files' enables and
addresses are random too. From a few starts in a hundred, the
``fakeregfile_64x64`` model reports a read and a write of one address
before the reset has acted, and the check fails. The model belongs to the
locked bench, so the check is listed in ``signoff/pending`` as a tool item.

Tried again with signoff 1.6d on the release 1.1 trial netlists
(``partition-gates``, trial 4), the check failed in the same way::

    OPEN  gatesim      14 of 24 items passed, 118 s
        fail synth/test=workload: fails from seed2: %Error: fakeregfile_64x64.sv:48: Assertion failed in
        stc_partition_bench.slice.dut.u_partition_3.u_u_bank_a1.u_macro: ... read and write of address 20 in one cycle

The ten slice bench runs on ``synth.v`` failed from the second random
start. The two port bench runs on ``synth.v`` and every run on the final
netlist passed.

Own check
---------

``tests/gates/run_gatesim.sh`` (``make check-gatesim``) stands in for the
check. It builds the partition's bench from the design description with
Verilator, with the netlist in place of every ``stc_partition`` and the
cells modelled without delays, and runs every run of the bench from all
zeros and from all ones (``tests/gates/README.rst``).

On the trial netlists, all 48 runs passed in 308 s with three jobs::

    gatesim: 48 of 48 runs passed on synth, final from zeros and ones in 308 s

A copy of the final netlist with its first ``XNOR2x2`` made an ``XOR2x2``
failed all 24 of its runs::

    gatesim: final_xor from zeros, +test=gaps +seed=2: FAIL in 0.9 s, status 1, BENCH FAIL hd_data of block 0 row 0 is 2dd7cc408440977c, expected b7de00c8c04cac7b (test gaps, 2364.296 ns)
    gatesim: final_xor from zeros, +bench=port +seed=1: FAIL in 0.0 s, status 1, BENCH FAIL drain beat 0 is 96b78edc8edcdd10, expected 16dddd108edc080b ...

A time-out of 5 s failed the two long runs from both starts, and a missing,
truncated or wrong netlist failed the script. Run 60 times on ``synth.v``
from random starts (``+verilator+rand+reset+2``, ``+test=saturation``,
seeds 1 to 60), the same bench failed the collision check at 0 or 1,000 ps
from seeds 8, 19 and 44, so it shows the failure that sign-off reports.

=====================  ===================  ==================================
netlist                sign-off gatesim     own check, zeros and ones
=====================  ===================  ==================================
trial ``synth.v``      10 of 12 runs fail   24 of 24 pass
                       from random start 2
trial ``final.v``      12 of 12 pass        24 of 24 pass
mutated ``final.v``    not run              0 of 24 pass
=====================  ===================  ==================================

Not checked
-----------

The own check does not run random starts, so it does not show that the
design reaches a clean state from any start but the two. Its cells have no
delays, Verilator has two states, so the model's checks of unknown enables
and addresses cannot fire, and both benches hold ``scan_en`` at 0. The
rename of instances named like a net was not exercised, since neither
netlist had one.
