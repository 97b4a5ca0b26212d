partition-cts-gates
===================

With the memory clock gates, the partition's clock tree stage inserts 1,617
hold buffers against 1,373 in release 1.0, and the gate balance takes 5
steps and 25 buffers while its target climbs from 294.7 to 310.9 ps. This
run rebuilt the stage from the gated partition's ``placed.odb`` with
``flow/cts.tcl`` at 4 threads, read the clock arrivals at the slow corner
before and after the memory gate tap and after each balance step, and
counted the hold endpoints below the 5 ps margin on databases written just
ahead of ``repair_timing -hold``.

Cause
-----

The balance target is meant to be the mean of the 1,251 ungated registers,
but it was the mean of all 4,757 registers. The step collects the gated
registers by their database names (``g_value\[1\]``) and looks up the
timer's names (``g_value[1]``), so 3,506 of the 3,507 gated registers were
taken as ungated. Each delayed branch then raised the target. Release 1.0
has the same step and drifted 7 ps. The ungated registers themselves never
moved during the balance, so the drift comes neither from the delay buffers'
placement nor from the level-2 nets::

    step   target    ungated under clknet_2_0/1/2/3_0_clk_regs (ps)
    0      294.7     293.2  290.2  295.2  299.1
    2      303.7     293.2  290.2  295.2  299.1
    5      310.9     293.2  290.2  295.2  299.1

The tap is what started it higher. Each level-2 net of the register tree
takes two ICGx2 clock pins in the pin gap, about 50 um from its driver, and
``report_net clknet_2_1_0_clk_regs`` gives 13.1 fF of wire against 4.5 to
6.6 fF of pins. The level-2 slew rose from 18.9 to 20.1 ps to 31.5 to
33.5 ps, the level-3 inputs from about 200 ps to 205.5 to 209.4 ps, and the
ungated registers' mean from 282.5 to 294.7 ps. The logic clock gates hang
on a tree of their own below ``clknet_0_clk``, so their branches stayed at a
mean of 296.9 ps, and the higher target left more of them early.

After the drift the gated registers sat at 318.3 ps against 297.4 ps for the
ungated ones, and the macro pins, tapped at 286.3 to 290.7 ps, came 6.5 to
21.4 ps before their registers (21.4 ps for ``u_write_gate_b23``).

Most of the growth in the decoder's own hold buffers is not clock skew. The
endpoints below the margin were counted once with the clocks as built and
once with each path's launch and capture clock arrivals set equal. Release
1.0 and the gated partition before the fix were read on their ``cts.odb``
with the hold buffers taken out (1,422 endpoints, against 1,431 on the
database written ahead of repair), the fixed partition ahead of repair:

=====================  ===========  =====================  ========================
database               all, built   decoder, built         decoder, clocks equal
=====================  ===========  =====================  ========================
release 1.0            1,279        816                    673
gated, before the fix  1,422        1,214                  1,210
gated, with the fix    1,531        1,191                  1,076
=====================  ===========  =====================  ========================

The decoder paths that fail are mostly the shifts between value stages
(``g_value[k]`` to ``g_value[k+1]``), 807 endpoints in the gated partition
against 644 in release 1.0, with mean fast-corner skews of -0.6 to
3.6 ps in both. Their short data paths come from the gated partition's placement, and
the balance does not reach them.

Fix
---

The balance now names the ungated registers as the database does and logs
the split (``cts: 3507 registers behind 24 clock gates, 1251 ungated``).
Its target stays at 294.6 ps, it ends after one step with 5 buffers, and
the ring input leaves need no delay buffer. The tap is unchanged.

===================================  ==============  =============  =============
figure                               release 1.0     gated, before  gated, fix
===================================  ==============  =============  =============
balance steps, buffers               3, 13           5, 25          1, 5
balance target, first and last (ps)  288.1, 295.2    294.7, 310.9   294.6, 294.6
ring input leaf delay buffers        6               8              0
ungated registers after stage (ps)   288.0           297.4          294.6
gated registers after stage (ps)     298.5           318.3          300.4
macro pins against registers (ps)    +21.7 to +35.9  -6.5 to -21.4  -2.0 to -10.1
clock buffers                        438             451            423
setup WNS, hold WNS (ps)             1.2, 4.6        1.0, 1.9       1.3, 4.6
===================================  ==============  =============  =============

Hold buffers of the stage by endpoint group (``flow/checks/hold_buffers.tcl``):

=============  ======================  ===========  ===============  ==========
group          unit                    release 1.0  gated, before    gated, fix
=============  ======================  ===========  ===============  ==========
load bus       input ports             98           167              96
control        input ports             2            2                2
ring           input ports             125          16               0
ring           output ports            5            0                59
scan           decoder                 171          249              191
scan           other units             58           46               69
SRAM inputs    register files          121          0                9
own registers  decoder                 689          1,099            1,033
own registers  ring and row exchange   97           2                132
own registers  load and drain          7            36               16
total                                  1,373        1,617            1,607
=============  ======================  ===========  ===============  ==========

The macro pin figures are slow-corner means of each gate's two pins against
the registers that drive or take its macros, read on ``cts.odb`` with the
placement parasitics. At the fast corner the pins lie within 3.3 ps of their
registers. ``flow/checks/memory_clock_gates.tcl`` passes on the new
``cts.odb`` (16 macro clock pins, each behind its own gate).

Not checked
-----------

Only the clock tree stage was run, so global route, routing and sign-off of
the fixed partition are still open. The fix removes the drift and holds the
macro pins within about 10 ps of their registers, but it leaves the hold
buffer count nearly unchanged (1,607). The ring and row exchange registers,
no longer delayed by the drift, now take 132 buffers and the ring outputs
59. The release 1.0 pre-repair counts were read from its ``cts.odb`` with
its hold buffers taken out, not from a rebuild. The equal-clock count only
covers endpoints within 25 ps of the margin. A buffer of its own for each
memory gate at its tap was not tried, because without the tap's load the
ungated registers would come about 12 ps earlier, further ahead of the
gated branches that capture from them.
