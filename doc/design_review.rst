Design review
=============

The architecture of the staircase decoder slice was reviewed against its
requirements before design work began. Concrete cases were worked through the
plan step by step and its budgets were recomputed, and every fault below is
shown by a case that fails under the plan as first written. Each fix is now
part of the specification or the interface description, which are cited by
section.

Severity is high when results are wrong or lost in normal operation, and
medium when they are wrong in a special case (start-up, a reset, scan) or when
a fault can pass sign-off unseen.

A cover that has run gives its result, from the bench runs and flow checks
of the continuous integration run recorded in the run records. A cover that
has not run is marked planned. When it has run, replace that mark with its
result. If later work
changes the architecture, it is reviewed the same way and its cases are added
here.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``B(0)`` is never sent, so the first channel block has no partner in
       the window and pair (0, 1) is skipped in every pass. Five errors in one
       column of that block, one in each of five rows, are never corrected,
       after every reset.
     - medium
     - At start-up the sequencer loads ``B(0)`` as a ``CONST`` slot with its
       writeback disabled, and only ``DATA`` slots are drained (specification,
       sections Start-up and Load and drain).
     - ``+test=r1_column``, which checks the first ``hd_`` block. RTL
       assertion that no ``hd_`` block comes from an ``EMPTY`` or ``CONST``
       slot. Passed (bench run and assertion).
   * - R2
     - A finite stream ends and ``llr_valid`` stays low. Every load phase
       then waits for a block that never comes, so the last eight blocks never
       reach ``hd_``.
     - medium
     - ``CONTROL.FLUSH`` makes load phases load empty slots until no ``DATA``
       slot remains, while an ordinary gap still stalls the window
       (specification, section Flush).
     - ``+test=two_streams``, in which each stream ends with a flush and
       every block is checked. ``+test=gaps +seed=2``, whose random ``llr_``
       gaps without a flush must give the gap-free output. Passed.
   * - R3
     - With the corrected-bit counters on ``pclk``, the four partitions flip
       up to eight hard decisions a ``clk`` cycle while one handshake to
       ``pclk`` takes about 25 ns (28 ``clk`` cycles). Most flips of a
       sustained run are lost.
     - high
     - The counters, per partition and in total, count on ``clk`` in the top,
       wrap at 32 bits and are cleared by ``rst_n`` alone. A read takes a
       snapshot on ``clk`` that crosses by the handshake (interface
       description, section Counters).
     - ``+test=stalls +seed=1`` and ``+test=apb_traffic +seed=3`` read the
       counters during traffic and check that no read decreases or exceeds
       the model's final total, and compare every counter with the model at
       rest. ``+test=reset_apb +seed=5`` checks that ``presetn`` alone leaves
       the counters unchanged. Passed. A read during traffic is not compared
       with the model's value at its snapshot cycle, which the model does not
       give.
   * - R4
     - ``rst_n`` asserts just after the core performs an APB write. If
       ``pclk`` misses the short acknowledge, the request is still pending
       after the reset and the write is performed twice. An access while
       ``rst_n`` is held low is never acknowledged, so ``apb_pready`` stays
       low and the bus hangs.
     - medium
     - The core side of the handshake is reset by ``presetn`` synchronized
       into ``clk``, not by ``rst_n``. An access that reaches the core in
       reset ends with ``apb_pslverr`` and reads 0 (specification, section
       Clocks and resets).
     - ``+test=sweep_core +seed=6`` asserts ``rst_n`` in every ``clk`` cycle
       of an APB write and read, and ``+test=sweep_apb +seed=7`` asserts
       ``presetn`` in every ``pclk`` cycle. Both check that each access
       completes once with its specified outcome. The interface description
       gives the wait states, which are the same while ``rst_n`` holds the
       core in reset. The testbench holds every access to 12 wait states,
       derived from the handshake, and measured 4. Passed.
   * - R5
     - ``rst_n`` asserts asynchronously while the registers reset
       synchronously. ``llr_ready`` is still 1 at the next edge, at which the
       intake resets, so the demapper counts a beat that is dropped. ``hd_``
       and APB fail in the same way.
     - medium
     - ``llr_ready``, ``hd_valid`` and ``apb_pready`` are gated by the
       synchronized reset level of their domain, which also resets the logic
       behind them. A port and its logic enter reset at the same edge
       (specification, section Clocks and resets).
     - ``+test=reset_core +seed=4`` and ``+test=reset_apb +seed=5`` assert
       each reset alone at random points in traffic, and the testbench checks
       that no transfer completes after its port is gated. Passed.
   * - R6
     - A flow that holds ``scan_en`` at 1 for shift times no register behind
       a clock gate, because OpenSTA passes no clock edge through an ICG whose
       SE is held at 1. A hold violation from an ungated to a gated register
       in the chain is never repaired. Sign-off's shift mode holds
       ``scan_en`` at 1 as well and times no gated register, so it does not
       find such a violation either.
     - medium
     - The flow's constraints leave ``scan_en`` free with an input delay, so
       repair sees the paths of both modes. Only sign-off holds it, at 0 in
       func and 1 in shift (specification, section Scan and test).
     - The shift timing check (``flow/checks/shift_timing.tcl``) reads each
       final routed database with its parasitics in mode ``shift_free``,
       with ``scan_en`` free, and times setup and hold at every scan input
       and scan output at each corner, gated registers included.
       ``make signoff`` runs it at both levels, and CI does not. The placed
       design check in CI runs ``check_setup -unconstrained_endpoints`` in
       the flow and func modes and skips shift. Passed in release 1.2's
       build (``release-run-7``).
   * - R7
     - If both codewords' write enables come from the pair's valid, synthesis
       merges them and folds each macro's 64 mask bits into four terms. The
       ECO must then rebuild about 12 mask gates per macro, with their hold
       buffers and the condition logic, which comes to 130 to 150 instances.
       Legalizing these in the pin gaps moves enough cells to exceed the
       limit of 200.
     - medium
     - Each write path keeps two enable registers, which synthesis and repair
       preserve. Each macro's mask is built from its 16 value positions, each
       ANDed with the enable of the codeword that owns it. The ECO changes
       only the inputs of the enable registers (specification, section
       Partition).
     - The R7 structure check on the synthesized and the placed partition
       (16 distinct drivers of each macro's write mask, two enable registers
       per write path), run on the placed partition in continuous
       integration: passed, and on the routed partition: passed. The ECO
       stage on the routed partition of ``partition-route-5`` changed only
       the four enable registers' inputs and added 44 instances, removed 2
       and moved none, against 200 (``partition-eco-5``). The same check
       on the synthesized netlist: planned.
   * - R8
     - In shift, the SRAM enables and addresses carry shift data, so a macro
       reads and writes one address in the same cycle about once in 256
       cycles. Across the 32 macros this happens hundreds of times per chain
       load, and the SRAM models flag it.
     - medium
     - Each ``stc_sram_2p64x64`` holds its read enable low while ``scan_en``
       is high (specification, section Test).
     - The scan shift simulation through every chain, with the models'
       collision check on. Passed on the placed netlists of both levels (8
       and 9 chains), and a copy with one read enable tied high failed on
       the collision as it must.
   * - R9
     - Merging 32 new magnitudes into the three least reliable positions
       takes about 23 gate levels (900 to 1,000 ps in LVT at SS) against
       about 715 ps of cycle. The extrinsic stage takes about 18. If you only
       add cycles, ``L`` becomes 20 at ``LIST_SIZE`` 8 and 21 at 16, and the
       pass becomes 302 cycles at 16.
     - medium
     - The front end takes two cycles, and the list and extrinsic stages two
       each (the list three at ``LIST_SIZE`` 16). The first write beat goes
       from the extrinsic stage straight into the ring send register. ``L``
       is 19 at ``LIST_SIZE`` 8 and 20 at 16, and the pass is 296 cycles
       (specification, sections Latency and Sizes and budgets). At 16 the
       write trail breaks the rule of section Pair reader, which is open.
     - RTL assertions that a pair's first read to its last masked write takes
       at most 20 cycles and that no read comes before the previous phase's
       last write. ``+test=workload`` reports ``cycles_per_block``, at most
       300. Placed timing at SS with OCV, at the ``LIST_SIZE`` finally set.
       Passed: no assertion fired in the twelve runs, 296 cycles per block,
       and placed WNS +5.4 ps at ``LIST_SIZE`` 8.

Further cases
-------------

These cases also fail under the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Sign-off holds ``scan_en`` at 1 in shift, so no register behind a
       clock gate is timed there, and in func ``scan_en`` = 0 disables every
       scan input. A hold violation on the scan input between two gated
       registers, from routing or an ECO, passes both modes.
     - medium
     - A shift timing script reads each final routed database, ECO included,
       with extracted parasitics. It times shift at SS and FF with
       ``scan_en`` free, and fails on any violation or on a scan register
       whose scan input has no timed path (specification, section Scan and
       test).
     - The shift timing check (``make check-shift-timing-LEVEL``, part of
       ``make signoff-checks``), which times mode shift_free at SS and FF on
       the final database and its SPEF and fails on any violation on a path
       to an SI pin or a scan port and on any scan register whose SI has no
       timed path. Passed on one routed partition: all 4,476 SI pins timed,
       worst shift hold +1.3 ps at FF on a gated register, which OpenSTA
       leaves untimed, with 3,544 others, once ``scan_en`` is held at 1 by
       case analysis. It failed as
       it must with ``scan_en`` held at 1, with 10 ps more hold uncertainty
       and with one register's clock pin open (specification, section Scan
       and test). Not yet run on the slice. Sign-off's own shift mode, which
       times the registers behind clock gates held open by ``scan_en``, at
       SS and FF on extracted parasitics: see the first sign-off run.
   * - C2
     - After a flush the sequencer would carry on from its last state, so the
       next stream starts without ``B(0)`` and its first block is skipped as
       in R1.
     - medium
     - When the flush ends, the sequencer returns to its start-up state and
       loads a fresh ``B(0)`` (specification, section Flush).
     - ``+test=two_streams`` and the reference model. Passed.
   * - C3
     - With reset assertion asynchronous, the gated ``llr_ready``,
       ``hd_valid`` and ``apb_pready`` can fall at any point in a cycle,
       including inside the setup window of the neighbouring block, which
       can then take a beat in part of its logic and miss it in the rest.
     - medium
     - Each reset is synchronized for assertion as well as release, and the
       ports are gated from that level, so they change only after a clock
       edge of their domain (specification, section Clocks and resets).
     - ``+test=reset_core +seed=4``, ``+test=reset_apb +seed=5`` and
       ``+test=reset_both +seed=8``, whose port checker also requires these
       outputs to change only at clock edges. Passed.
   * - C4
     - The top's IR-drop analysis has no load for the four partitions. It
       computes the top's drop as though they drew nothing, so the 1.5% share
       is met only on paper.
     - medium
     - ``stc_partition`` gets a power entry at the top: 16 mW of SRAM
       (8 x 2.0 mW) plus its logic power from the sustained workload, drawn
       at its M5 supply pins. The analysis fails if any partition has zero
       load (specification, section Power).
     - The top's sign-off power and drop checks, in which each partition
       counts with the power of its own sign-off run. See the first
       sign-off run.

Release 1.1: memory clock gates
-------------------------------

Release 1.1 gates every SRAM clock by its accesses (specification, section
Memory clock gates). The plan for it was reviewed against the requirements,
the specification, the RTL, the memories' Liberty and the clock tree script,
and the release 1.0 build was read for faults of its own. A cover marked
planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The clock tree step of release 1.0 disconnects each macro clock pin
       and looks for a register leaf below the pin's net. Behind a gate that
       net drives only the macro, so the step stops with "no register
       leaf". A patch that found a leaf some other way would reconnect
       ``rclk`` and ``wclk`` to one ungated buffer, leave the gates driving
       nothing, and show release 1.0's power again.
     - high
     - The step never reconnects a macro pin. It takes the gates off the
       net before the tree, and taps each gate into the built tree where
       its macro pins land on their registers' mean latency (specification,
       section Memory clock gates).
     - ``flow/checks/memory_clock_gates.tcl``, run after the tree by the
       flow and on the placed partition in CI. It passes on the gated
       partition (16 of 16 pins through their own gate) and failed as it
       must on release 1.0's clock tree database, where all 16 pins trace
       back to the ``clk`` port.
   * - S2
     - ICGx1 cannot drive two or four 25 fF macro clock pins within 60 ps of
       slew at TT. A gate in series after a leaf delays the macro pins by
       about 50 ps, against the 50 ps hold time of every macro input, and a
       gate tapped higher leaves clock path that OCV derates on one side
       only.
     - high
     - A gate for each pair of facing banks with a BUFx16f in the pair's
       gap, tapped into the tree so that its pins land within about 10 ps of
       their registers (specification, section Memory clock gates). The
       timing terms are derived in section Memory clock gate timing.
     - Worst setup and hold at the macro pins and the hold buffers at the
       macro inputs in each revision, on the routed trial partition
       (``partition-gates``): setup +13.89 ps (ECO +12.65 ps) at SS, hold
       +9.36 ps (ECO +8.75 ps) at FF, no hold buffer at a macro input in
       either (release 1.0: 137). The release build (``release-run-6``):
       setup +43.64 ps (ECO +45.12 ps) at SS, hold +11.07 ps (ECO
       +10.39 ps) at FF, 9 hold buffers at macro inputs in each revision.
   * - S3
     - Sign-off's power check averages the whole workload run, in which the
       window is full for only about half of the passes. Gated clocks make
       fill and flush read as savings.
     - medium
     - The power check's window is set to the part of the run in which the
       window is full, and release 1.0 is measured on the same window
       (specification, section Power).
     - ``power-window-1``: release 1.0 draws 79.35 mW a partition and
       358.05 mW the slice on that window (75.62 mW and 341.88 mW over the
       whole run). The release 1.1 trials on the same window draw 66.49 mW
       and 294.58 mW, and 57.76 mW and 259.67 mW in the ECO revision
       (``partition-gates``, ``slice-gates``), against predictions of
       66.26, 293.71, 57.59 and 259.03 mW. The release build
       (``release-run-6``) draws 66.40 mW and 294.04 mW, and 57.68 mW and
       259.14 mW in the ECO revision.
   * - S4
     - The bench's cases cannot tell the revisions' error rates apart. On
       the workload case they differ by about six bit errors.
     - medium
     - Error rate against Eb/N0 from the bit-exact model, the same noise for
       both revisions, at least 100 differing bit errors a point, with
       confidence intervals (integration notes).
     - ``error-rate-1``.
   * - S5
     - ``signoff run --release`` passes only with nothing open, yet a target
       missed three times may stay open while a release goes on. A row
       could then be dropped to make ``--release`` pass.
     - medium
     - ``--release`` is run and recorded only where every level passes.
       Otherwise the release goes out as SIGNOFF OPEN with its rows listed.
     - The release record states which of the two applied.

Release 1.2: reset hold for the memories
----------------------------------------

Release 1.2 changes the RTL after freeze. Sign-off's gate-level simulation
starts every register from random values, and the reset path is synchronous
throughout, so the register files are clocked with random enables and
addresses until the reset has passed the synchronizer, the partition reset
register and the boundary register. The change was reviewed against the
requirements, the RTL, the locked benches, the flow and the sign-off
configuration. The covers ran on the release 1.2 candidate
(``release-candidate-1``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - T0
     - From release 1.1's synthesized partition netlist at its second
       random start, ``u_partition_3.u_u_bank_a1.u_macro`` reports a read
       and a write of address 20 in one cycle at the first or second clock
       edge, and sign-off's ``gatesim`` fails. About 4 of 100 random starts
       fail in release 1.0's netlist as in release 1.1's.
     - medium
     - A reset hold register, cleared by the reset without a clock edge and
       released by the synchronized level, clears the enables of every
       SRAM and memory clock gate at both levels (specification, section
       Clocks and resets).
     - ``random-starts-1``: 4, 3, 2 and 2 of 100 random starts failed on
       release 1.1's four partition netlists, and none of 100 on each of
       the candidate's. ``gatesim`` passes at all four configurations.
   * - T1
     - Synchronizer stages cleared asynchronously make ``llr_ready``,
       ``hd_valid`` and ``apb_pready`` fall between clock edges, and the
       slice checker fails every reset run at all four levels.
     - high
     - The synchronizers and the port gating keep their synchronous
       levels. Only the separate hold register is cleared asynchronously,
       and it drives no port.
     - The slice bench's reset runs pass unchanged in sign-off's
       ``bench`` and ``gatesim`` at all four configurations.
   * - T2
     - A boundary register cleared asynchronously clears a partition's
       outputs one edge early, and every port bench run fails.
     - high
     - ``local_rst_n`` stays a plain register. The partition's hold is an
       added register that ``rst_n`` clears and ``local_rst_n`` releases.
       In the slice, the top's hold register is the partitions' reset
       register, so their ``rst_n`` is defined from power-up.
     - The port bench passes unchanged in sign-off's ``bench`` and
       ``gatesim`` at both partition configurations.
   * - T3
     - ``DFFASRHQNx1``, the kit's only flip-flop with an asynchronous
       clear, is on the flow's dont-use list, so synthesis stops on the
       register, and the floorplan's check after the scan swap rejects it.
     - medium
     - Synthesis frees the cell and then checks that only the hold
       registers use it. The floorplan keeps them out of the scan swap and
       chain stitching, and names them in its check.
     - Synthesis maps one hold register a level to that cell and its
       check passes, the floorplan reports it kept out of scan, and the
       scan shift checks pass 8 of 8 chains (partition) and 9 of 9
       (slice) in both revisions.
   * - T4
     - A reset declaration changed in one design file but not in the other
       three fails ``rtl`` at the other levels.
     - medium
     - The four design files declare ``rst_n`` as asynchronous together.
     - ``rtl`` passes at all four configurations.
   * - T5
     - The new clear pin is reached from ``rst_n`` in shift, where the
       reset's crossing entry does not apply.
     - low
     - The hold registers stay out of the chains, and the slice has an
       entry of its own for ``rst_n`` in shift, with its reason.
     - ``crossings`` passes at all four configurations. Sign-off
       searched only ``func``, since shift only shifts the chains, so the
       shift entry was not exercised.
   * - T6
     - A hold that closes only the clock gates fails the memory clock gate
       test, which expects a macro clock edge in every cycle in which that
       macro's enable is set. With ``rst_n`` high from power-up the hold is
       random for two edges, and after ``rst_n`` falls the enables stay set
       for two edges while the hold already closes the gate.
     - medium
     - The hold clears the macros' enable pins in the SRAM wrappers as
       well as the gates' enables, so a gate is closed exactly when its
       macros are not enabled. ``scan_en`` still opens the gates.
     - The memory clock gate test passes unchanged from six random starts.
   * - T7
     - In the partition bench the top is RTL. ``rst_n`` is low from time
       zero, so it makes no falling edge, and the simulator ran the top's
       hold register's clear only at the first clock edge. Until then the
       partitions' ``rst_n`` kept its random start, and the first trial's
       routed partition failed 1 of 100 random starts at the first edge
       (seed 76, ``u_partition_2.u_u_bank_a1``).
     - medium
     - The top's hold register output is ANDed with ``rst_n``, so the
       partitions' ``rst_n`` and the top's SRAM hold are low whenever
       ``rst_n`` is, from time zero. The partitions' hold registers take
       no gate: there it made ``rst_n`` a path to every memory enable,
       which missed setup by 85.2 ps at global route (``reset-gate-1``).
       The slice's crossing entries name the gate's loads, with the reason
       that only the fall of ``rst_n`` passes it.
     - ``random-starts-1``: the same start passes with the changed top,
       and the candidate's four partition netlists pass 100 of 100 starts
       each. ``crossings`` passes at both slice configurations.

Changes after release 1.2
-------------------------

The APB core's response register changes the RTL of the top after freeze.
The change was reviewed against the interface description, the RTL of both
sides of the APB handshake and the slice's crossing entries. The partition's
RTL and layout do not change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - ``presetn`` alone falls after the acknowledge of a served access has
       passed the first ``pclk`` synchronizer stage, from about 20 ns to
       28 ns after the first edge of the access phase. The core's reset
       clears the read data and error that the acknowledge qualifies, and
       the target takes them one or two ``pclk`` edges later, while it is
       still out of reset. A bus master that holds the access until the
       second edge after the fall sees a read of ``ID`` complete with 0 and
       a write to a read-only register complete without ``apb_pslverr``.
     - high
     - The response has no reset and changes only at the ``clk`` edge at
       which the acknowledge toggles, so it holds the served result for as
       long as the handshake is pending. The request fields on ``pclk``
       already change only when a request starts, with none pending. The
       acknowledge itself is still reset. That change reaches the target's
       comparison at the third ``pclk`` edge after the fall at the earliest,
       after ``apb_pready`` has been gated at the second.
     - ``tb/stc_apb_reset_tb.sv``, an extra bench of both slice
       configurations, sweeps the fall over a read of ``ID`` and a write to
       ``ID`` in 0.25 ns steps and checks every completion against the
       access table: 63 of 520 trials failed on the release 1.2 RTL, none
       after the fix (``apb-presetn-1``).
   * - U2
     - The slice's crossing entry for ``rst_n`` in shift named no endpoint,
       so it excused every crossing from ``rst_n`` in shift, although the
       gate after the top's reset hold register takes ``rst_n`` to the
       partitions, the SRAM enables and the memory clock gates.
     - low
     - The entry lists the reset hold register and the gate's loads, as the
       func entry does, with a reason for each.
     - ``crossings`` passes 8 of 8 at both slice levels, but sign-off does not
       search shift mode, so it lists the entry without matching it. A
       fan-out trace of ``rst_n`` on the final database reaches the 15
       endpoints that the entry names and the core reset synchronizer's
       ``D`` pin, which its scan mux cuts in shift (``apb-presetn-1``).

Findings on the release 1.0 build
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``release-run-5`` started from a clone of 54dd7cc, was brought to
       three later commits during the run, and had file dates set back so
       that make would not rebuild. Its figures were not one clean build
       of the tagged commit.
     - medium
     - A release's figures come from one ``make signoff`` on an unmodified
       clean clone of the commit that its tag names, started with
       ``build/`` empty. The README's Release section states the cloned
       commit, the start and end times and the thread counts.
     - The release 1.1 record: planned.
   * - F2
     - The partition's routed repair ended with the router reporting 51
       violations on 33 nets, which sign-off did not find, and 50 of them
       were never traced.
     - medium
     - All 51 traced: none is in the final database. They are the markers
       of a reroute attempt that stopped on a pin without access and were
       carried through the later attempts. The flow's ``route-check``
       stage checks the saved database with the router's own checker and
       fails the build on any violation.
     - ``router-check-1``: 0 on release 1.0's partition, ECO partition and
       top, and it failed on two copies with an M3 short added.
   * - F3
     - The top held about 2,000 hold buffers and each partition 1,506,
       never traced to their paths.
     - medium
     - Counted by endpoint group at both levels
       (``flow/checks/hold_buffers.tcl``) and each large group traced to
       its cause. The top's view hold raise goes from a quarter to a tenth
       and its chains are reordered by clock leaf. The register files'
       clock pins are landed on their registers by the memory clock gates'
       tap.
     - ``hold-buffers-1`` (top at global route 2,234 to 1,526) and
       ``partition-gates-3`` (partition register file inputs 121 to 0 at
       the clock tree). The partition's decoder buffers are open.
   * - F4
     - The port bench's check that ``scan_out`` reads 0 was removed, and no
       test checked the RTL's tie-off.
     - low
     - A new bench checks ``scan_out`` at both levels on the RTL in every
       cycle, before and through reset, in traffic and with ``scan_en``
       toggling.
     - ``scan-out-test``: passes on the RTL, and fails on six mutants that
       drive ``scan_out`` from logic.
   * - F5
     - Flat timing at FF read the partitions' drain outputs about 13 ps
       worse than the partition's timing view, untraced.
     - medium
     - Traced to the 40 fF of the partition's constraints left under the
       view's output tables, the late path standing in for the early one
       and the ideal clock edge at the view. The margins per group of
       partition pins are stated in the integration notes.
     - ``flat-view-1``.
   * - F6
     - The README's Release table gave ``signoff run`` at the slice levels
       from a run whose record check had failed first.
     - low
     - The release 1.1 table gives each level's count from its own run.
     - The release 1.1 record: planned.
