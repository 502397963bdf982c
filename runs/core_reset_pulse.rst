core_reset_pulse
================

A pulse on ``rst_n`` that exactly one ``clk`` edge samples low reset the top's
logic at one edge and the tiles at the next, so the top came out of reset one
edge before the tiles. At that edge the top's decision write queue took the
word that a tile still presented from the old stream. When the word carried
``wr_last``, the count of complete blocks of its engine stayed one too high for
the whole new stream, and the drain read a later block of that engine before
its last decision word was written. Beat 7 of that block (bits 127:64,
decisions 480 to 511) then left with a stale word, with ``decision_valid`` high
and no status bit set. Since the repair, the tiles take the synchronized reset
(``tile_reset_n``) and the top's logic keeps its reset one edge longer
(``core_reset_tail``), so every reset of the top covers the tiles' last reset
edge.

A second fault was in the register block. A status request that the core raised
before ``presetn`` stays up through the reset, since the acknowledge is held
low. When ``presetn`` ended, the register block copied the snapshot carried by
that request, which was taken before the reset. ACTIVE_BLOCK then read the
block of the previous switch, and the next snapshot set LATE for a late switch
that had happened during the reset. The register block now acknowledges such a
request without a copy (``request_stale``), and the core's next snapshot is the
first.

The old RTL is commit 7c856ca. The repaired RTL is the commit that adds this
record.

Tests
-----

======================  =======================================================
Run                     Stimulus and checks
======================  =======================================================
``reset_pulse`` (new)   24 pulses of ``rst_n`` that one edge samples low. After
                        each, the taps and levels are written, ENABLE and
                        COMMIT follow, and a new lane-rate stream starts. Its
                        blocks 0 to 127 are checked before the next pulse, so
                        every decision slot of the old stream is used again.
                        Every stream starts at phase 0 of the lane pattern and
                        repeats the one before it, and pulse p comes p cycles
                        after block 128 began to leave, so the pulses cover 24
                        consecutive cycles while decisions leave.
``apb_reset`` (third    A lane-rate stream after a core reset. A switch 30
stream)                 blocks ahead is committed and ``presetn`` falls 3 ns
                        after the COMMIT completes and is held 2.5 us, during
                        which the core switches. Then the input stops, a late
                        switch is committed, ``presetn`` falls again, and the
                        input resumes inside the reset, so the late switch
                        comes during it. After each reset ACTIVE_BLOCK, STATUS
                        and LOST_COUNT are read back to back from the first
                        ``pclk`` cycle, 15 reads in all.
``dfse_regs_tb``        A status request held across ``presetn``, then one
                        snapshot. ACTIVE_BLOCK and STATUS must read 0 until
                        that snapshot, and LATE and LOST must stay clear.
======================  =======================================================

The reads after ``presetn`` must return 0 until the first snapshot and the
state after the switch from then on, never the block of the previous switch,
and STATUS must read exactly CONFIGURED. A read is sampled at the edge before
its completing edge, so two reads 20 ns apart bracket the first snapshot, and
the first read that shows it must be sampled within 110 ns of ``presetn``
rising.

Results
-------

=================  ==================================  ==========
Run                7c856ca                             Repaired
=================  ==================================  ==========
``reset_pulse``    fail, stale beat 7 after pulses     pass
                   3, 14 and 16
``apb_reset``      fail, 9 errors                      pass
``dfse_regs_tb``   fail, 3 errors                      pass
other 10 runs      pass                                pass
=================  ==================================  ==========

On 7c856ca, ``reset_pulse`` printed::

    ERROR at 11478.000 ns, cycle 11478: 1 of 8 beats wrong, first block 2 beat 7 (set a) at cycle 11478, trailing beat in at cycle 10880: expected db76f0aba7fdcac32f953adb51109306, got 22088220882208822f953adb51109306
    ERROR at 38118.000 ns, cycle 38118: 1 of 8 beats wrong, first block 3 beat 7 (set s) at cycle 38118, trailing beat in at cycle 37519: expected 22d0822f4a82d002f4882f42d08b7d82, got 7365c55f58e1f1baf4882f42d08b7d82
    ERROR at 42989.000 ns, cycle 42989: 1 of 8 beats wrong, first block 4 beat 7 (set b) at cycle 42989, trailing beat in at cycle 42389: expected 4562e52e83ce1817d2fea36241874c51, got 7309c7fe46b1169cd2fea36241874c51

and ``apb_reset``, among others::

    ERROR at 22349.700 ns, cycle 22349: switch during presetn: ACTIVE_BLOCK read 8 89.0 ns after presetn, expected 107 to 107
    ERROR at 24159.700 ns, cycle 24159: late switch during presetn: ACTIVE_BLOCK read 107 89.0 ns after presetn, expected 377 to 379
    ERROR at 24179.700 ns, cycle 24179: late switch during presetn: STATUS read 00000005 109.0 ns after presetn, expected 00000001

and the unit bench::

    ERROR at pclk edge 540: ACTIVE_BLOCK 00000123 after a request held across presetn, expected 0
    ERROR at pclk edge 543: request held across presetn: STATUS 00000001, expected 00000000
    ERROR at pclk edge 556: first snapshot after a request held across presetn: STATUS 0000000d, expected 00000001

On the repaired RTL both resets give::

    switch during presetn: first snapshot 89.0 to 99.0 ns after presetn rose
    late switch during presetn: first snapshot 89.0 to 99.0 ns after presetn rose
    late switch at block 378 during presetn, named block 374

so the first snapshot after ``presetn`` arrives 89 to 99 ns after the pin
rises, within the 100 ns that the Matlock-DFSE interface gives (Status
snapshot). The
read sampled at 89 ns still returns 0. On 7c856ca the stale copy arrived 29 to
39 ns after the pin rose.

Only a pulse whose reset edge meets a last word that a tile presents hits the
fault, about one pulse in ten, and a hit shows only when the drain reaches the
block before its real last word. In a scratch copy of the bench whose streams
started at ten other phases of the lane pattern, 7c856ca failed at nine of them
(phase 320 passed). A lost block during ``presetn`` was not provoked, since no
block is lost at the lane rate.

Bench time and sign-off
-----------------------

Simulation times are the CPU seconds that Verilator reports, with the runs one
after another on an otherwise busy machine.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Runs                         11          12
Simulation, all runs         4.1 s       7.1 s
``reset_pulse``                          2.7 s
``apb_reset``                0.7 s       1.1 s
===========================  ==========  ==========

The sign-off run gave its own total of 8.1 s (``rtl_simulation_s``). Mutants
and coverage were taken with::

    signoff run signoff/dfse.toml -j 2 --only lock,design,bench,mutants,coverage --out build/h1/top

Every check passed, and all 12 runs end in BENCH PASS.

===========================  =====================  =====================
Figure                       Last record            Repaired RTL
===========================  =====================  =====================
Mutants, all modules         29 of 30               29 of 30
Mutants, control logic       19 of 20               19 of 20
Lines                        99.9% (729 of 730)     99.9% (746 of 747)
Branches                     99.0% (308 of 311)     98.6% (287 of 291)
===========================  =====================  =====================

The last record is the bench of b7d8766 on the RTL of 1762b98 (run records
mutants and review_cases), so the draw and the counts have moved with the RTL. The
two survivors are those of that record, the collector's wait on two full slots
(not reachable) and ``!cleaned_valid`` in start_ready (redundant). The draw now
contains ``core_reset_tail`` stuck at 1, which is the unrepaired reset, and only
``reset_pulse`` catches it. The one new uncovered branch is the ``test_mode``
arm of ``core_reset_n`` that the repair added, which only scan shift reaches,
like the ``test_mode`` arms of ``dfse_reset_sync`` and of the tile's reset
flop. No item that the bench reached before is left uncovered.

Gate-level simulation was not run.
