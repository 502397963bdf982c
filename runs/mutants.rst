mutants
=======

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them. The first draw on the RTL
with two decision slots left survivors at both levels. Each survivor was traced
to what it changes at the ports, and the bench got new stimulus where a port
could show it (run ``slots``, a second epoch of ``apb_reset`` and of ``ties``,
and coefficient set ``c``, whose 3p and 3h6 bits differ from those the mutants
force). The RTL was not changed.

===========================================  ==========================================================
Survivor                                     Verdict
===========================================  ==========================================================
tile, tap_triple bit of slot 0 in the tail   caught by ``slots`` (set c in slot 0 on block 56)
top, beat count bit in word_ready            caught by ``slots`` (input stopped right after block 77's
                                             dispatch into sample slot 1)
top, precursor_triple bit in the slicer      caught by ``slots`` (set c on block 61)
top, ``if (request)`` in the coefficient     caught by ``apb_reset`` (a new request would reload the
load                                         armed slot and move the switch block)
tile, threshold bit 0 stuck at 1             equivalent: the threshold is compared with 2y, which is
                                             even, so T and T+1 give the same answer
tile, lost reset of next_zero                not visible: next_zero is used only after a read response
                                             has cleared it, and the zero fill serves only block 0,
                                             which always runs on tile 0, engine 0
tile, dispatch_here of the first-block flag  not visible for the same reason: that flag is only ever
of engine 1                                  written with 0, its reset value
tile, collector wait on two full slots,      not reachable by legal input: an engine's oldest undrained
and top, the same wait in the collector      block has left about 95 cycles before its third block
                                             completes its first decision word, at any input rate
top, ``!cleaned_valid`` in start_ready       redundant: partial_valid is high whenever cleaned_valid
                                             is high with fetch_active low
tile, trellis_valid stuck at 1               changes only the front-end clock gate while the engine is
                                             idle
tile, read arbiter mask bit, and             timing only: decision beats move by up to 13 cycles, and
cleaned_valid stuck at 1 while idle          every run passes (latency 615 and 616, throughput 56.509
                                             and 56.533)
===========================================  ==========================================================

For the five tile survivors said to change nothing, port traces of all nine
runs (decisions and APB outputs, every change) were compared in a scratch copy
of the bench and were identical to those of the design without a mutant.

=====================  ================  =================
Level and draw         Before (caught)   After (caught)
=====================  ================  =================
tile, all modules      26 of 30          27 of 30
tile, control logic    16 of 20          16 of 20
top, all modules       28 of 30          29 of 30
top, control logic     18 of 20          19 of 20
=====================  ================  =================

The "before" figures come from a draw on the RTL with one decision slot, since
the two-slot RTL was not run before the bench changes. The remaining survivors
are listed above as weaknesses of the bench or the design, not waived.

Draw after the review-case runs
-------------------------------

The north input flops and the pipelined slot choice changed the feeder, so the
draw at the top moved. It was taken again with the bench of b7d8766, which adds
the runs ``retry`` and ``block_numbers``, on the RTL of 1762b98. Both levels
pass, and every survivor falls in a class of the table above. Run ``retry``
is the first to catch five of the top's mutants.

=====================  ================  ============================================
Level and draw         Caught            Survivors
=====================  ================  ============================================
tile, all modules      27 of 30          read arbiter mask bit (timing only),
                                         threshold bit 0 of slot 1 stuck at 1
                                         (equivalent), lost reset of next_zero
                                         (not visible)
tile, control logic    17 of 20          collector wait stuck open (not reachable),
                                         dispatch_here of the first-block flag of
                                         engine 1 (not visible), trellis_valid stuck
                                         at 1 (clock gate only)
top, all modules       29 of 30          collector wait on two full slots, constant
                                         2 read as 3 (not reachable)
top, control logic     19 of 20          ``!cleaned_valid`` in start_ready
                                         (redundant)
=====================  ================  ============================================

None of these can be shown at the top's ports by legal input, so no new
stimulus was added for them.

Draw after the reset repair
---------------------------

The reset repair on 7c856ca (``tile_reset_n``, ``core_reset_tail`` and
``request_stale``) moved the draw at the top again. It was taken with the bench
that adds the run ``reset_pulse`` and the third stream of ``apb_reset``
(run record core_reset_pulse), with::

    signoff run signoff/dfse.toml -j 2 --only lock,design,bench,mutants,coverage --out build/h1/top

=====================  ================  ============================================
Level and draw         Caught            Survivors
=====================  ================  ============================================
top, all modules       29 of 30          collector wait on two full slots, constant
                                         2 read as 3 (not reachable)
top, control logic     19 of 20          ``!cleaned_valid`` in start_ready
                                         (redundant)
=====================  ================  ============================================

The survivors are the two of the draw before. The draw now holds
``core_reset_tail`` stuck at 1, which only ``reset_pulse`` catches. Coverage of
all runs together is 99.9% of lines (746 of 747) and 98.6% of branches (287 of
291). The branch left besides those of the last coverage record is the
``test_mode`` arm of ``core_reset_n``, which only scan shift reaches. The tile
was not drawn again.
