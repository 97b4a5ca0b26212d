ECO revision
============

The ECO revision does not write back a codeword whose hard decisions as read
have syndrome 0, even parity and a least reliable magnitude of 5 or more, as
given in the specification, section Revision with skipped writeback. Such a
codeword keeps its values and reports no flips. The revision is kept as a
patch on the base RTL, so ``rtl/`` always holds the base revision.

Design
------

The skip condition is formed from the front end's syndrome, parity and
``LRP_0`` magnitude of each codeword as the pair leaves the front end. Two
register stages in ``stc_decoder`` carry it to the write stage:

==============================  =====================================  ===============================================
register                        loaded when                            holds the flags of
==============================  =====================================  ===============================================
``skip_writeback_front[1:0]``   ``front_valid[0]``                     the pair that leaves the front end
``skip_writeback_a``, ``_b``    quarter 0 of the pair at stage 9       the pair whose quarters enter the extrinsic
                                (``UPDATE_STAGE - 1``)                 stage, one cycle ahead of ``out_valid``
==============================  =====================================  ===============================================

The second stage must load exactly when the pair's quarter 0 is at stage 9,
because the next pair's flags reach the first stage at the end of that
cycle. The decoder passes ``skip_writeback_a`` and ``skip_writeback_b`` to the
partition, where each clears the D input of its codeword's two kept enable
registers (``wb_row_enable_*`` and ``wb_col_enable_*``). Nothing else in the
partition changes:

* the masks of the tile writes follow the enables, so a skipped codeword's
  tiles keep their values,
* in phase X the column enables leave on ``ring_prev_wb_en``, so the
  previous partition skips the column half too,
* the flip report counts only enabled halves, so a skipped codeword reports
  0 flips.

The change adds 4 registers. An RTL assertion in ``stc_partition`` checks
that neither enable of a skipped codeword is set during the four writeback
beats of its pair.

Building the tree
-----------------

You build the ECO tree from the repository root::

    eco/apply.sh

It copies ``rtl/``, ``tests/unit/``, the decoder vectors, ``tb/models/`` and
``designs/stc_partition.json`` to ``build/eco`` and applies
``writeback_skip.patch`` (RTL) and ``tests.patch`` (unit benches) there
without fuzz. If a hunk does not apply, or a patch reaches outside its own
folder, the script removes the tree, prints ``eco: FAIL`` and exits with 1.
Rerun it after every change to ``rtl/``.

``design_eco.json`` and ``designs/stc_partition_eco.json`` are the base
design files with the RTL taken from ``build/eco/rtl`` and ``+revision=eco``
added to every bench entry. They are valid only after ``eco/apply.sh`` has
run.

Running the benches
-------------------

The tree is a repository root of its own, so the unit bench scripts run in
it on the patched RTL::

    build/eco/tests/unit/run_decoder.sh
    build/eco/tests/unit/run_partition_ports.sh
    build/eco/tests/unit/run_partition_skip.sh
    build/eco/tests/unit/run_partition.sh

``tests.patch`` makes each of them expect the ECO behaviour. It also adds
``stc_partition_skip_tb`` and its script, which exist only in the ECO tree:

==============================  ==============================================================
bench                           ECO check
==============================  ==============================================================
``stc_decoder_tb``              ``skip_writeback_a`` and ``_b`` in the cycle ahead of every
                                output quarter, against the rule applied to the case file
``stc_partition_port_tb``       ``ring_prev_wb_en`` in every output beat of both phases and
                                ``stat_flips`` of every codeword whose flag the ports predict,
                                and every column read against the values already known
``stc_partition_skip_tb``       ``ring_prev_wb_en`` and ``stat_flips`` of every codeword,
                                against the rule applied to the values at the decoder input
``stc_partition_tb``            write counts, slot contents, flip reports and ring enables,
                                with skipped codewords left as they were
==============================  ==============================================================

Sign-off also runs ``stc_partition_port_tb`` on the netlist, so it reads
nothing but the ports. Its ring is looped back, so the column half of every
codeword at the decoder input is the partition's own ``ring_next_rd_data``
one cycle earlier. The row half comes from the bench's copy of the row slot.
That copy is exact after a load, and after a column read and the column
writebacks of the slot, until a row writeback that is not skipped or a
reset. A codeword's flag is predicted when one of its known magnitudes is
below 5 or when all 128 values are known. For any other codeword the bench
only checks that no enable is set while the phase disables the column half.
Two crafted blocks are decoded as the row slot against ``B(0)``, one in
phase X and one in phase L. They give predicted codewords on both sides of
every term of the rule (smallest magnitude 5 and 4, odd parity, nonzero
syndrome) and pairs whose two codewords differ in their flag.

``stc_partition_skip_tb`` runs the port bench inside it and reads the decoder
input through the RTL hierarchy, so it checks the codewords that the port
bench cannot predict as well, on the RTL only.

Each bench also fails when its run meets no skipped codeword. The patched
benches fail on the base RTL, and the decoder bench does not build against
it.

The slice bench compares against ``tests/cases/*_eco.hex`` when it is given
``+revision=eco``. You run its entries on the patched RTL with::

    BENCH_RTL="build/eco/rtl/stc_pkg.sv $(ls build/eco/rtl/*.sv | grep -v stc_pkg.sv | tr '\n' ' ')" \
        BENCH_REVISION=eco tb/run_bench.sh
