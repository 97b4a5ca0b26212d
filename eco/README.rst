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
it unchanged on the patched RTL::

    build/eco/tests/unit/run_decoder.sh
    build/eco/tests/unit/run_partition_ports.sh
    build/eco/tests/unit/run_partition.sh

``tests.patch`` makes each of them expect the ECO behaviour:

==============================  ==============================================================
bench                           ECO check
==============================  ==============================================================
``stc_decoder_tb``              ``skip_writeback_a`` and ``_b`` in the cycle ahead of every
                                output quarter, against the rule applied to the case file
``stc_partition_port_tb``       ``ring_prev_wb_en`` and ``stat_flips`` of every skipped
                                codeword, from the values at the decoder input
``stc_partition_tb``            write counts, slot contents, flip reports and ring enables,
                                with skipped codewords left as they were
==============================  ==============================================================

Each bench also fails when its run meets no skipped codeword. The patched
benches fail on the base RTL, and the decoder bench does not build against
it.

The slice bench compares against ``tests/cases/*_eco.hex`` when it is given
``+revision=eco``. You run its entries on the patched RTL with::

    BENCH_RTL="build/eco/rtl/stc_pkg.sv $(ls build/eco/rtl/*.sv | grep -v stc_pkg.sv | tr '\n' ' ')" \
        BENCH_REVISION=eco tb/run_bench.sh
