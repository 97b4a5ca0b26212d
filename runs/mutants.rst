mutants
=======

The mutant runs of ``signoff run --only lock,design,bench,mutants`` in the
continuous integration run on a clean clone, ``LIST_SIZE`` 8. Both levels
passed the bars (26 of 30 drawn over all modules, 14 of 20 in control
logic). The bench's twelve runs passed at both levels, with
``bench_cycles_per_block`` 296.

Survivors are tests that the bench still lacks. They are listed here as
misses and are the next work on the bench.

=============  =======  ====================================================================
level          mutant   change
=============  =======  ====================================================================
stc_partition  2        ``u_sequencer.next_pair`` stuck at 1 (partition sequencer, line 118)
stc_partition  16       ``!ahead[t][u]`` stuck at 1 in the list stage's best selection
stc_partition  24       a position compare in the extrinsic stage's ``first_copy``
stc_partition  29       one select bit of ``pattern_zero`` in the list stage's membership
stc_partition  90       ``u_decoder.delay_valid[8]`` stuck at 1
stc_partition  95       the quarter-3 condition of ``out_flips_row_a`` stuck at 1
stc_partition  106      the sequencer's reset of ``next_read`` never taken
stc_partition  107      ``read_enable`` of bank b1 stuck at 1 ahead of the scan gate
stc_partition  108      the reset value of ``ring_next_rd_valid`` inverted
stc_partition  109      ``ctrl_phase_start`` inverted for ``slot_wen_q``
stc_slice      27       one syndrome term of the front end inverted
stc_slice      92       ``phase_x`` stuck at 1 in P3's ``ring_prev_wb_valid``
stc_slice      98       ``writeback_enable_b`` inverted in one tile's write enable
stc_slice      99       bit 6 of a corrected-bit counter's upper half stuck at 0
stc_slice      106      ``acknowledge_synced == request`` stuck at 1 in the APB ready
=============  =======  ====================================================================

From reading the changes, not from a run: several of these change valid or enable bits that no output reads in
the runs as they stand (reset values of valid flags, an idle read enable),
and the counter mutant may need more corrected bits than a short run
reaches. Mutant 106 at the top lets ``apb_pready`` rise before the core
answers, and mutant 27 corrupts one syndrome term. Both look like real gaps
of the bench and need directed cases.
