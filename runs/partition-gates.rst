partition-gates
===============

The first builds of the partition with its memory clocks gated (commit
83ba99c and the clock tree step of commit 69b689e), 8 threads. Trials 1
and 2 stopped after the clock tree. Trial 3
ran from synthesis to the routed repair and was signed off with
``signoff run signoff/stc_partition.toml``. It is a trial and not a release
build: its clock tree stage predates the gate balance fix of commit 4075799
(``partition-cts-gates``), and make was kept from building it again after
that commit by the dates of its databases.

Gate structure
--------------

The first structure had one read gate and one write gate a slot. A slot's
four clock pins lie in two pin gaps 48 um apart, so the gate drove a buffer
in each gap over some 50 um of wire. With ICGx2 and BUFx8 the buffer left
97 ps of slew at SS on its output, and with BUFx16f the path from the tree
to the macro pins still took about 115 ps::

    u_write_gate_a.u_icg/CLK                 185.3 slew 70.2
    u_write_gate_a.u_icg/GCLK                243.8 slew 88.2
      clkbuf_memory_28376_1/Y                296.8 slew 58.3
        u_bank_a3.u_macro/wclk               305.9 slew 47.2

That put every tap two levels above the register leaves, on ``clknet_0``,
with about 170 ps of clock path that the macros and their registers do not
share. The RTL was changed to a read gate and a write gate for each pair
of facing banks (commit 83ba99c). ICGx5 alone on a gap's two 25 fF pins
left 145 ps of slew at SS, so each gate drives a BUFx16f in its gap.

==========================  ============  ===========  ==========  ===========  ==========
trial (clock tree only)     gates         tap, levels  macro pins  hold         setup WNS
                                          above leaf   vs regs     buffers      at tree
==========================  ============  ===========  ==========  ===========  ==========
1, slot gates, BUFx16f      4             2            -1 to +5    1,679        +0.4 ps
2, pair gates, ICGx5 only   8             1 or 2       -19 to +12  2,413        -40.6 ps
3, pair gates, BUFx16f      8             1            -10 to +3   1,617        +1.0 ps
==========================  ============  ===========  ==========  ===========  ==========

The macro pins' arrival is given against the mean of the registers that
drive their inputs or take their outputs, at SS on placement estimates,
when the gates were tapped. In trial 3 the tap step ran before the gate
balance, whose target then rose by 16 ps (a fault in the balance step,
fixed later), so the macro pins ended 6.5 to 21.4 ps before their
registers.

Trial 3
-------

===================================  =================  ==================
figure                               release 1.0        trial 3
                                     (``release-run-5``)
===================================  =================  ==================
placed cells                         31,588             31,863
hold buffers (tree, route, routed)   1,373, 121, 12     1,617, 97, 11
hold buffers at register file        137                0
inputs
detailed route, WNS at its end       -29.7 ps           -17.2 ps
routed repair, last attempt          4, 51 reported     2, 0
route-check of ``final.odb``         not run            0 violations
sign-off setup at SS, hold at FF     +5.17, +2.79 ps    +4.79, +3.34 ps
IR drop, worst rail                  0.431%             0.351%
power on the full window at TT       79.35 mW           66.49 mW
(``power-window-1``)
of which macros                      not measured       52.59 mW
===================================  =================  ==================

The power is 0.23 mW above the prediction of 66.26 mW (specification,
section Memory clock power), which leaves out the gates and their
buffers. The macro pin report (``flow/reports/macro_pins.tcl``) on the final
wires gives setup into the macros +13.89 ps at SS
(``u_bank_b0.u_macro/wdata_in[12]``), hold into them +9.36 ps at FF
(``u_bank_a1.u_macro/waddr_in[4]``), and +60.29 ps of setup at the gates'
enables at SS. The macro clock pins arrive at 265.4 to 269.2 ps at SS and
159.6 to 162.5 ps at FF.

Hold buffers by endpoint group (``flow/checks/hold_buffers.tcl``):

==============================  ===========  =======
group                           release 1.0  trial 3
==============================  ===========  =======
load bus inputs                 99           168
ring inputs and outputs         141          50
scan                            249          313
register file inputs            137          0
decoder registers               754          1,153
other registers and gates       126          41
total                           1,506        1,725
==============================  ===========  =======

The register file inputs need no buffer now, because the macro pins land on
their registers' latency, where release 1.0 clocked them 38.6 ps after the
registers that launch their write data. The decoder's value stage shifts
take 400 more, most of which fail hold at FF even with their launch and
capture clocks set equal (``partition-cts-gates``), so their cause lies in
the placed data paths and is not traced.

Sign-off
--------

::

    FAIL  gatesim      14 of 24 items passed, 380 s
            fail synth/test=workload: fails from seed2: %Error: fakeregfile_64x64.sv:48: Assertion failed in
            stc_partition_bench.slice.dut.u_partition_3.u_u_bank_a1.u_macro: ... read and write of address 20 in one cycle
    FAIL  record       13 of 15 items passed, 0 s
            fail power_mw: 66.486, recorded as 75.71 (within 1.51)
            fail wire_length_um: 3.0598e+05, recorded as 2.9756e+05 (within 5.95e+03)
    SIGNOFF FAIL stc_partition (not signed off): 27 passed; failed: gatesim, record

Every other check passes. The gate-level simulation of the synthesized
netlist fails in all ten slice bench runs from its second random start, and
passes from the other two and from all ones. The record check compares with
release 1.0's recorded figures, and the power falls by design.

The failing start was repeated in a separate build of the same netlist with
a monitor on bank a1 of P3 and its gates. The reset is synchronous and
passes four registers that start at random (two synchronizer stages, the
top's ``partition_rst_n`` and the partition's ``local_rst_n``), so it can
clear the partition's registers only at the fifth edge. At the first edge
the registers took the random ``local_rst_n`` of 1 and set a read and a
write of address 20, and the model checked them at the second edge::

    t=0.4450 ns data   clk=1 rst_n=1 local_rst_n=0 | ... | ren_in=1 raddr=20 wen_in=1 waddr=20
    [1000] %Error: ... u_partition_3.u_u_bank_a1.u_macro: read and write of address 20 in one cycle
    t=1.3340 ns data   clk=1 rst_n=1 local_rst_n=1 | rd_en=0 ... | ren_in=0 raddr=4 wen_in=0 waddr=36

Both gates were open at that edge, each latch equal to its enable at every
edge, and the model sampled the values from before each edge, so neither
the gates nor the order of evaluation play a part. With the error limit
raised, the run ends with ``BENCH PASS``. Over starts 1 to 100 of the
workload run, release 1.0's netlist fails the same way from 4 starts (8,
34, 35 and 64) and the gated one from 4 (2, 12, 56 and 57), always at the
first or second edge. Release 1.0 passed because sign-off drew starts 1 to
3. The register file model is part of the locked bench and asserts its
collision check from its first write clock edge, without a reset or
arming, so the check is listed as open with a reason starting with
``tool:`` (``signoff/pending``). A read interlock in the SRAM wrapper would
silence the check for every later cycle too, and was not made.

Trial 4
-------

Trial 4 ran the flow of commit 4075799, with the gate balance fix, from
trial 3's placed database through the routed repair, at 6 threads beside
the other runs. It was not signed off, and its figures are the flow's own.

=====================================  ============  ============
figure                                 trial 3       trial 4
=====================================  ============  ============
balance steps and buffers at the tree  5, 25         1, 5
hold WNS at the tree                   +1.9 ps       +4.6 ps
hold buffers (tree, route, routed)     1,617, 97,    1,607, 130,
                                       11            5
detailed route, WNS at its end         -17.2 ps      -34.1 ps
routed repair                          2 attempts    1 attempt
setup and hold after the repair        +5.9, +2.8    +5.4, +3.0
                                       ps            ps
cells swapped to SLVT                  118           163
=====================================  ============  ============

The fix moves the hold buffers between groups (ring and row exchange
registers 2 to 135, ring outputs 0 to 60, decoder registers 1,153 to
1,111, register file inputs 0 to 9) and saves none overall.

ECO revision
------------

The ECO stage ran with its script and rules unchanged on trial 3's routed
partition (``make eco LEVEL=stc_partition REVISION=eco``, 4 threads)::

    eco: 4 flops linked ahead of 3 scan flops, 2 inverters added
    eco: 52 cells added, 2 removed, 0 moved
    eco: slow setup WNS 6.1 ps, hold WNS 7.3 ps (extracted)
    eco: fast setup WNS 56.8 ps, hold WNS 3.7 ps (extracted)
    eco: hold met, no buffers added

``signoff run signoff/stc_partition_eco.toml`` passes 29 checks, the
frozen outline, pins, macros and clock tree and every equivalence point (6
of 6) among them, and fails only ``record`` (power 57.759 mW against the
recorded 75.715 mW, and the wire length). Setup is +6.11 ps at SS and hold
+3.72 ps at FF. Its gate-level simulation passes from all four starts,
whose random values differ from the base netlist's. On the full window the
ECO partition draws 57.76 mW against the base's 66.49 mW (predicted 57.59
and 66.26 mW), and release 1.0's 79.32 mW, with 43.96 mW in its macros
against 52.59 mW. The macro pin report gives setup into the macros +12.65
ps at SS and hold +8.75 ps at FF, and no hold buffer stands at a macro
input.

.. image:: partition_gates_3.png
   :width: 360

Not checked
-----------

On trial 3 the scan shift simulation (8 of 8 chains), the shift timing
check, the four-state simulation, the floorplan, SLVT share (152 of 31,863
cells, 0.48%) and chain checks, and the write mask structure check pass.
The ECO revision's own checks (its skip bench and scan shift) were not
run.
