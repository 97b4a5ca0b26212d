power-window-1
==============

Sign-off's power check of release 1.0 (commit 6ebd833) run again on the
databases of ``release-run-5``, with ``signoff run CONFIG --only power`` at
the partition, the slice and both ECO revisions, once over the whole
``+test=workload`` run and once over the part of it in which the decoding
window is full. Nothing was built again, and no RTL was changed.

Cause
-----

The power check averages the whole workload run, 9,991.8 ns from time 0.
That includes the start-up, the flush, which empties the window over 16
phases, and about 1,000 ns at the end in which the bench reads the counters
and nothing is decoded. The figure therefore stands for neither the
sustained workload nor the idle slice. In release 1.0 it hardly matters,
because every SRAM is clocked in every cycle and their Liberty power, which
is 87% of a partition's, does not depend on the traffic. Once each SRAM's
clock is gated by its accesses, the whole-run figure falls with the idle
share of the run, so the check has to judge the full window.

Window
------

The window was found in a separate simulation of the sign-off bench
(``stc_partition_bench``, ``+test=workload +period_ns=0.8889``, Verilator),
with a monitor bound to the window sequencer that printed the time of every
phase it issued. The monitor was not part of the repository or of any
sign-off run. The ECO revision's run (``+revision=eco``) issues its phases
at the same times.

==========================================  ===========  =====  ==========
event                                       time (ns)    phase  position
==========================================  ===========  =====  ==========
first phase, ``B(0)`` into slot 0           60.897       0      3
``B(7)`` into slot 7                        1,771.333    13     0
first pass with every slot in use           2,034.477    15     2
``B(24)`` into slot 0, last load            6,376.353    48     3
end of that phase (148 cycles)              6,507.925    n/a    n/a
first empty load of the flush               6,846.634    49     0
restart, ``B(0)`` into slot 0               8,952.675    65     3
==========================================  ===========  =====  ==========

The window is full from 2,034.477 ns to 6,507.925 ns, 34 phases or 5,032
cycles. The simulated clock runs at 0.889 ns, because the bench rounds its
half periods to 1 ps. After the load of ``B(24)`` the window waits 381
cycles at position 0 for the flush request, and that stall is left out.
Every access of the 34 phases lies inside the window, since the last write
of a phase comes at most 145 cycles after the sequencer issues it, and the
next phase is issued 148 cycles after it.

The lines to add to each of the four configurations are::

    [power]
    from_ns = 2034.477
    to_ns = 6507.925

Sign-off's report confirms the window on each run::

    PASS  power        3 of 3 items passed, 362 s
            note: activity is counted from 2034.48 to 6507.93 ns of the run's 9991.84
    figures: power_mw=79.35

Results
-------

The whole-run figures are ``release-run-5``'s. The partition's was
repeated in this run and came to the same 75.623 mW. At the slice, each
partition counts with the power of its own run, which for the window is the
partition's window figure.

=====================  ===============  ============  ===============
level                  whole run (mW)   window (mW)   own SRAMs,
                                                      whole / window
=====================  ===============  ============  ===============
``stc_partition``      75.62            79.35         65.58 / 65.68
``stc_partition_eco``  75.63            79.32         65.59 / 65.68
``stc_slice``          341.88           358.05        33.94 / 33.96
``stc_slice_eco``      341.91           357.94        33.94 / 33.96
=====================  ===============  ============  ===============

The window adds 3.7 mW at the partition, 3.6 mW of it in the logic
(switching 3.93 to 5.51 mW, clock 3.05 to 3.87 mW), since the SRAMs' clock
pins draw the same in every cycle.

Prediction for gated memory clocks
----------------------------------

From release 1.1 each pair of facing banks has a read and a write gate, and
the top has a gate for each intake buffer and each output buffer SRAM
(specification, section Memory clock gates). The duties and the power follow
from the window schedule, the RTL's load order and the macros' Liberty
(specification, section Power, Memory clock power).
``python3 model/access_schedule.py`` derives them from the reference model
on the workload case. The figures below take release 1.0's measured figures
and remove the clock power that the gates save. The gates' own cells and any
change in the logic are not included.

=====================  ==========  ==========  ==========  ==========
figure (mW)            whole run   whole run,  window      window,
                                   ECO                     ECO
=====================  ==========  ==========  ==========  ==========
P0 register files      22.75       17.65       36.36       27.72
top SRAMs              4.91        4.91        6.93        6.93
``stc_partition``      48.92       43.83       66.26       57.59
``stc_slice``          221.04      200.70      293.71      259.03
=====================  ==========  ==========  ==========  ==========

The first two rows are Liberty power alone, against 49.45 mW for P0's eight
register files and 18.93 mW for the top's six SRAMs ungated. Sign-off
measures P0 and counts it for every partition at the slice.

A load writes the two tiles of beat ``n`` to banks ``n[4:3] + 2 n[0]`` and
the next one (``stc_load_drain``), so each pair's write gate is enabled in
96 of the load's 128 cycles, while every other access enables both pairs of
a slot alike. The script gives these duties, in one row where gates are
equal:

===========================  =================  =================  =================
gates                        read duty,         write duty,        ECO write duty,
                             whole / window     whole / window     whole / window
===========================  =================  =================  =================
P0 slot A, each pair         46.13% / 71.22%    40.15% / 71.86%    21.00% / 36.41%
P3 slot B, each pair         46.13% / 71.22%    46.98% / 72.50%    22.10% / 32.83%
other slots, each pair       46.13% / 73.77%    46.98% / 75.04%    21.04 to 26.20% /
                                                                   34.26 to 39.11%
``g_llr_gate[0]``            27.34% / 38.16%    same clock         as base
``g_llr_gate[1]``            27.34% / 43.24%    same clock         as base
``g_hd_gate[0]``, ``[1]``    13.67% / 20.35%    same clock         as base
===========================  =================  =================  =================

In the full window 1,921 of 3,552 codeword pairs (54.1%) skip both
writebacks in the ECO revision, which keeps their slot's write gates closed.

The enable counts were checked against the gated RTL at commit f87d0c2. The
partition's sign-off bench (``stc_partition_bench``, ``+test=workload
+period_ns=0.8889``, Verilator) was run on the base RTL and on the ECO
revision's RTL from ``eco/apply.sh`` (``+revision=eco``), with a monitor
bound to ``stc_clock_gate`` that counted the cycles with ``en`` high at each
gate instance. The monitor was not part of the repository. For the 32 gates
of the four partitions and the top's four, whole run and window, base and
ECO, all 144 counts equal the script's, for example::

    base  P0 u_write_gate_a01    rtl whole  4512 window  3616 (late  3616)  script  4512  3616  ok
    eco   P0 u_write_gate_a01    rtl whole  2360 window  1832 (late  1832)  script  2360  1832  ok
    compare: 0 differences over 144 gate counts

Both runs passed and issued the phases of the table above at the same
times. Moving the window's edges by one cycle (``late``) changed no count,
and ``scan_en`` was never high. Verilator seeds 1, 2 and 7 gave the same
counts. The run has 11,239 clock edges, one more than the 11,238 cycles
that the power check counts, and the whole-run duties take the latter.

Not checked
-----------

No gated design was built, and only the gated RTL was simulated, so the
predicted totals are not measured. At the slice, a partition report from
``--only power`` does not list the partition's GDS among its inputs, and the
top's power check did not take it as the partition's own run. It then counted each partition at
0 mW and still passed, with 40.65 mW (base) and 40.66 mW (ECO). The slice
figures above come from a second run whose scratch configuration gave
``stc_partition`` the window figure of its level (79.35 and 79.32 mW) in
``power.macro_mw``. A full sign-off of the partition lists its GDS, so the
slice's own run then finds it. The whole-run figures of the slices and of
the ECO partition were not repeated. The glitch power is left out by the
check, as before.
