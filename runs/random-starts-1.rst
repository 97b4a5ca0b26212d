random-starts-1
===============

Sign-off's gate-level simulation (``gatesim``) starts every register,
memory and uninitialized bench variable from random values. In release 1.1
the reset path is synchronous throughout, so the partitions' register
files are clocked with random enables and addresses until the reset has
passed the core synchronizer, the top's partition reset register and the
partition's boundary register. From a few starts in a hundred the
``fakeregfile_64x64`` model then reports a read and a write of one address
in one cycle, and the check fails. Release 1.2 holds every SRAM with a
register that the reset clears without a clock edge (specification,
section Clocks and resets).

Method
------

``tests/gates/random_starts.py`` reruns the partition bench with the
simulator that sign-off built for ``gatesim``. It takes the
``run.<run>.seed2.log.cmd`` file that sign-off leaves beside each log,
replaces the last ``+verilator+seed+2`` with the start's seed and keeps
``+verilator+rand+reset+2``, so that every register, memory and
uninitialized bench variable starts from that seed's random values. Start
k takes seed k and run k - 1 modulo 12, with the runs in the order of their
names, so each run gets eight or nine starts. A start passes only when the
run exits 0, prints no ``BENCH FAIL``, ``%Error`` or failed assertion, and
its last line ahead of the simulator's closing report, leaving out
``FIGURE`` and ``SIGNOFF`` lines, is ``BENCH PASS``, within 60 s. Three or
four starts ran at a time.

The figures before the fix were taken with an earlier copy of the script,
which was not kept. It used the same commands and seeds, and took the runs
in the bench's order. The committed script failed on a copy whose
simulator was missing (exit 127), with a 0.05 s time-out and on a folder
without commands. A copy with a test name that the bench does not know
and one with a period of 0.1 ns passed, because the bench runs them
without complaint, so those two are no check of the script.

Before, on ``release-run-6``
----------------------------

All eleven failures are the model's collision check, at the first, second
or third clock edge, before the reset has reached the partition::

    [1000] %Error: fakeregfile_64x64.sv:48: Assertion failed in stc_partition_bench.slice.dut.u_partition_3.u_u_bank_a1.u_macro: ... read and write of address 20 in one cycle

=====================  ===============  ========================================
netlist                starts failing   seeds (clock edge)
=====================  ===============  ========================================
base ``synth.v``       4 of 100         2 (2), 12 (2), 56 (2), 57 (2)
base ``final.v``       3 of 100         37 (1), 87 (1), 99 (3)
ECO ``synth.v``        2 of 100         45 (1), 89 (2)
ECO ``final.v``        2 of 100         37 (1), 64 (1)
=====================  ===============  ========================================

Seed 2 on the base ``synth.v`` is sign-off's failing start. Seed 12 failed
in the port bench's own partition, the others in the slice bench's
partitions. A seed gives another power-up state on each netlist, so the
failing seeds differ between netlists.

After, with the reset hold
--------------------------

==============================  ===============  ================================
netlist                         starts failing   build
==============================  ===============  ================================
first trial, base ``synth.v``   0 of 100         commit 10b39d8, earlier copy
first trial, base ``final.v``   1 of 100         same, seed 76 (``u_partition_2``,
                                                 first edge), see below
first trial, ECO ``synth.v``    0 of 100         commit 10b39d8, earlier copy
first trial, ECO ``final.v``    0 of 100         same
candidate, base ``synth.v``     0 of 100         commit 6259c72
candidate, base ``final.v``     0 of 100         commit 6259c72
candidate, ECO ``synth.v``      0 of 100         commit 6259c72
candidate, ECO ``final.v``      0 of 100         commit 6259c72
==============================  ===============  ================================

Seed 76 on the first trial's routed partition failed because the partition
bench simulates the top as RTL. ``rst_n`` is low from time zero there, so it
makes no falling edge, and the top's hold register kept its random start
until the first clock edge, with the partitions' ``rst_n`` behind it. The
top's hold is now ANDed with ``rst_n`` (review row T7, ``reset-gate-1``),
and the same 100 starts of that routed partition then passed with the
changed top, seed 76 among them. The candidate's figures come from the
sign-off runs of the release 1.2 candidate (section Release of the README).

Sign-off's own ``gatesim`` passed 24 of 24 items on the candidate at
``stc_partition``, from its three random starts and from all ones on both
netlists.

Not checked
-----------

Only sign-off's twelve runs were used, each with its fixed bench seed, and
the all-ones start was not repeated. The RTL was not run from random
starts: a partition's hold register has no gate after it, so in RTL
simulation it keeps its random start until the first clock edge when its
``rst_n`` is low from time zero. Sign-off's bench starts the RTL from
zeros, and its gate-level runs use cell models that apply the clear from
the start.
