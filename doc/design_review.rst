Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and who were given only the requirements and the plan. Findings C1
to C8 come from a later review of the top's clock gates and clock script,
P1 to P6 from a review of the top's grid, G1 to G8 from a review of the
gate taps in the top's clock script, S1 to S5 from a review of the SRAM
pin buffers in it, B1 to B5 from a review of the SRAM groups balanced at
their roots and N1 to N4 from a review of the clock nets' routing rule, each
made the same way on the requirements and the change alone. The last came after the runs it covers (43 and 44), as did the two
before it. The gate taps were reviewed after their trial runs (38 and 39), and the
SRAM pin buffers after theirs (40 and 41), not before them. Neither review
saw that the clock gates joining an SRAM group were left without a clock,
which the sign-off's equivalence check found later, so the covers that cite
runs 39 to 41 leave out those gates' 1,824 flops. Each finding
below was shown with a concrete failing case. The table gives the fix now in the
specification and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM models write ``mem <= wd | mem`` from an unknown start,
       so every 0 bit of block 0 reads unknown and a reused decision slot
       reads code 1 and code 2 as 3.
     - high
     - The bench and netlist simulations bind the project's overwriting
       models of both SRAMs.
     - Bench run ``latency``, which passes block 16E = 128 so that every sample
       and decision slot is reused.
   * - R2
     - Block 0 needs warm-up words from beat -1, which never arrives, so its
       dispatch never fires and the in-order drain never starts.
     - medium
     - Block 0 is dispatched on beat 0 and its engine substitutes zeros for
       its three warm-up words.
     - Every bench run checks the first 512 decisions after reset against the
       model, and ``core_reset`` does so again after a mid-traffic core reset.
   * - R3
     - The commit crosses a two-flop synchronizer, so the first block using
       new coefficients varied by one from run to run.
     - medium
     - Software names the switch block in SWITCH_BLOCK, a late load switches at
       the next block and sets LATE, and ACTIVE_BLOCK reads the switch block.
     - Bench runs ``commit`` (future switch block, every decision checked) and
       ``late`` (forced late switch).
   * - R4
     - The block's own write burst holds all four banks of its tile for eight
       to ten cycles, so an engine cannot start six cycles after beat 8k.
     - low
     - The latency budget allows 15 cycles from beat 8k to engine start (sum
       599 of 640), and engines keep two words in hand.
     - Bench run ``latency`` at the lane rate, which prints the largest latency
       of any decision (``FIGURE latency_cycles``).
   * - R5
     - With symmetric levels a zero sample after the block end lands on the
       middle slicer threshold, and odd level sums give half-integer
       thresholds.
     - low
     - The slicer compares 2y with L[i] + L[i+1], a tie goes to the lower
       level, and the precursor term of a block's last symbol is 0.
     - Model test of ties and of symbol 575, and bench run ``ties`` with
       samples on every threshold.
   * - R6
     - A clock gate enabled only by "next word present and room" froze the
       last decisions of a block until the next block arrived, about 40 cycles
       late, and stranded the last block when the input stopped.
     - high
     - The gate covers only the engine's front end. The collector and the
       decision write path are never gated.
     - Bench runs ``latency`` and ``stop`` (input stopped: every block whose
       trailing samples entered leaves).
   * - R7
     - With no beats arriving the gate enable is 0, so gated flops never take
       their synchronous reset, and in shift the enable comes from scan-loaded
       state and breaks the chains.
     - high
     - The enable is forced during reset wherever the gated flops have a
       synchronous reset, in the tile and in the top, and every gate wrapper
       takes ``scan_en`` on its test enable.
     - The four-state reset simulation (``scripts/four_state.py``) and the
       scan shift simulation through every chain (``scripts/scan_shift.py``).
   * - R8
     - A second COMMIT six ``pclk`` cycles after the first found the core idle,
       was accepted and replaced the held set while the request was up, so the
       first set was never loaded while readback showed the second.
     - high
     - COMMIT is refused with ``apb_pslverr`` while the handshake or a switch
       is pending, the pending state kept in the ``pclk`` domain.
     - Bench run ``commit``, with a back-to-back commit that expects the error
       and then checks decisions with the first set.
   * - R9
     - Restoring coefficients after a core reset by repeating the last commit
       cannot work after ``presetn`` alone, and a core reset shorter than a
       ``pclk`` period can be missed by the ``pclk`` side.
     - high
     - After a core reset the core is unconfigured and software commits
       again. The held set has no reset.
     - Bench runs ``core_reset`` and ``apb_reset``, each reset alone in
       mid-traffic with an access in the first cycle after it ends.
   * - R10
     - A transfer in the first ``pclk`` cycle after ``presetn`` rises completed
       with OKAY while the registers still took their synchronous reset, so
       the write was lost.
     - medium
     - ``apb_pready`` stays low until the register block's synchronized reset
       is released.
     - Bench run ``apb_reset``, with a write in the first cycle after
       ``presetn`` ends, read back afterwards.
   * - R11
     - The first plan put the best-state search, a decision mux and a branch
       metric mux in series with the add-compare-select, about 29 gate levels
       or 1,069 ps at SS against 970 ps.
     - high
     - The loop is the add-compare-select alone. The tail uses the best state
       one symbol back and the best survivor two symbols back, computed in the
       two cycles before.
     - Placed timing of the tile at SS (runs/), and later the flat report of
       every engine's loop slack on the routed top.
   * - R12
     - Sixty-four precomputed branch metrics with their 384 flops filled the
       28,000-cell tile, and E = 10 needed a 546 um die.
     - high
     - The engine keeps 16 branch metrics. E, the tile outline, the column
       pitch and the die are set from the first synthesis.
     - Cell counts of the first synthesis of each level, recorded in runs/
       with the choice of E.
   * - R13
     - The floorplan arithmetic did not add up: the strip and columns made
       505 um, 12 um channels broke the 10 um limit, row 2 did not fit, and
       the macro area was misstated.
     - medium
     - Pitch is the tile width plus 10 um, the decision buffers are stacked
       in one slot, and the SRAMs take 50,560 um2.
     - The floorplan check in CI (channels, pin sides, macro orientation,
       utilization).
   * - R14
     - M6 is horizontal and M7 vertical, so south-tile ports cannot cross the
       north tiles on M6, the tile's M5 supply was left unconnected in words,
       and a clock entry at mid height landed in SRAM row 2.
     - low
     - Crossings use M7, the top's M6 straps drop onto the tile's M5 straps,
       and the clock enters at the height of the channel between tile rows.
     - The top's routing and grid checks in sign-off, and the floorplan check.
   * - R15
     - Found after the plan was fixed, by the bench's full-rate workload run.
       With one decision slot per engine, an engine whose previous block waits
       behind a lost round of zero blocks in the in-order drain stalls for
       about 340 cycles, and the kept throughput falls to 47.2 symbols per
       cycle against 53.125.
     - high
     - Each engine owns two decision slots in each buffer of its pair and
       fills them alternately (32E words, so E = 8 is the largest value that
       fits).
     - Bench run ``workload`` (``FIGURE symbols_per_cycle``).
   * - R16
     - Second review of the plan. Set B switches in at block X while about 60
       earlier blocks still run set A from the old slot. A COMMIT accepted six
       ``pclk`` cycles after the switch loads set C into that slot, and the old
       blocks finish with C's taps with no status bit set.
     - high
     - PENDING stays set, and COMMIT is refused, until the switch has happened
       and no running or queued block uses the old slot. Each block keeps the
       slot that was active at its dispatch.
     - Bench run ``retry``, which retries COMMIT every three ``pclk`` cycles
       behind a switch and checks every decision.
   * - R17
     - Second review of the plan. The plan gave the block number no width and
       no wrap rule. An ordinary comparison near the wrap switches hundreds of
       blocks early with LATE, and a zero warm-up tied to block number 0
       corrupts every block that wraps to 0.
     - medium
     - Block numbers are 16 bits, compared modulo 65536 with a lead of at most
       32767 blocks. The zero warm-up belongs to the first block after the
       stream starts (``dispatch_first``).
     - Bench run ``block_numbers`` and the unit bench ``dfse_wrap_tb``, which
       streams through the wrap of the counter.
   * - R18
     - Second review of the plan. After ``rst_n`` alone, with ENABLE still 1 and
       SWITCH_BLOCK holding a large number, the first commit would wait for
       that block and every block meanwhile would run with cleared slots.
     - high
     - The core decides from its own state that a commit landing before the
       stream has started applies from block 0, whatever ENABLE and
       SWITCH_BLOCK hold.
     - Bench run ``core_reset``, which leaves SWITCH_BLOCK at 0x7000 across the
       reset.
   * - R19
     - Second review of the plan. ``presetn`` alone clears ENABLE while the core
       runs. If ENABLE were read as a level, the stream would stop, and a later
       commit made before ENABLE is set again would count as a start-up commit
       and restart the numbering, so the drain would wait for the wrong block.
     - medium
     - ENABLE is a start request that the core samples only until the stream
       has started. Clearing it does nothing until the next core reset, and a
       commit during the stream uses its named block.
     - Bench run ``apb_reset``, which restores the registers and commits
       before setting ENABLE again.
   * - C1
     - Review of the top's clock gates and clock script. The top's port
       registers sit behind clock gates except ``decision_valid`` and
       ``beat_valid``, which the builder reaches one gate and one subtree
       earlier, about 90 ps before the mean against the 50 ps limit.
     - high
     - After the padding, the clock script hangs delay buffers ahead of every
       port register clocked more than 10 ps before the port registers' mean,
       and prints their spread.
     - The clock script's port register line at the clock tree stage; the
       sign-off clocks check on the routed top (open).
   * - C2
     - Same review. The SRAM group trees took only registers on the root net,
       so the gated write data copies and write addresses stayed on the taps
       and only the write enable joined each SRAM's tree.
     - high
     - A gate for each word of a column's copy, whose branch writes one bank of
       both tiles, and a gate whose registers all write one group joins that
       group's tree. The write addresses, one gate a tile, still span four
       groups and stay on the taps.
     - The clock script's count of gates on group trees; hold into the banks'
       write data and address pins at FF on global routes and at sign-off
       (open).
   * - C3
     - Same review. Enables that reached a flop's D now reach a gate's ENA,
       with a larger setup and an earlier clock: ``sample_valid`` into the four
       word gates along the north edge, ``beat_valid`` into a gate in every
       column, the feeder's ``opening`` and the tiles' ``wr_valid``.
     - medium
     - The ECO stage gives a gate whose enable fails setup an ICGx3, which
       reaches its tree's root sooner, and pads the gate's clock pin until the
       root is back at its former arrival (1b640cb). The gates' place in the
       clock structure is unchanged.
     - Setup to the gates' ENA pins: -34.5 ps on the first global routes of
       run 49; +49.5 ps or more after the ECO stage's repair tried on those
       routes' parasitics (run 50). On an extraction: open.
   * - C4
     - Same review. Each tap mixes ungated flops with gated branches about
       50 ps later at FF, so short paths from the first into the second, scan
       stitches among them, need more hold.
     - medium
     - Hold repair in both modes at the clock tree stage and in the ECO stage.
     - The sign-off hold checks at FF in both modes on the routed top (open).
   * - C5
     - Same review. No shift through the 6,620 gated flops had been shown.
     - medium
     - None needed in the RTL. The flow's chains hold every flop: 3,440, 3,440
       and 320 flops, 7,200 in all, on the gated netlist.
     - The scan shift simulation of the routed top (open).
   * - C6
     - Same review. Nothing checked that an SRAM group stays inside one column
       and holds at most two SRAMs.
     - low
     - The clock script stops with an error on a group of more than two SRAMs
       or across columns.
     - The clock tree stage of every run.
   * - C7
     - Same review. The SRAM segment report lost the SRAM pins once the
       builder buffered a group's tree, and its mean mixed in the writers.
     - low
     - The report follows each group's tree to its SRAM pins and names the
       mean as that of the SRAMs and their writers.
     - The global route stage's clock segment report.
   * - C8
     - Same review. The script's long clock nets are balanced on a
       default-width estimate and then given double width and spacing.
     - low
     - None yet.
     - The clock segment report on global routes (open).
   * - P1
     - Review of the top's grid. The grid analysis, OpenROAD's and the
       sign-off's, draws a tile's current at the middle of each of its M5 pins,
       and the grid puts its M6 and M8 pairs on that line. With the pairs half
       a pitch off, the analysis reads 1.90% and 2.02%, close to the 2.0%
       share, though the current of the real tile enters at every M6 crossing.
     - high
     - None yet. The fix is a tile abstract whose M5 pins are cut into pieces
       centred on the top's M6 crossings, so that the analysis draws the
       current where it enters.
     - The grid analysis with cut pins, and the sign-off ir check on the routed
       top (open).
   * - P2
     - Same review. The strap offsets over a tile are computed from the tile's
       own frame, so a mirrored tile would get its M7 straps off its pins and
       VSS over VDD.
     - medium
     - None needed while every tile is placed R0 (floorplan script). The grid
       script does not yet stop on another orientation.
     - Open.
   * - P3
     - Same review. Over the tiles, where the top routes on M6 and M7 only,
       the tile grids block about 13% of the M7 tracks and, where their
       pattern breaks against the core's, about 31% of the M6 tracks.
     - medium
     - None yet.
     - Detailed routing of the top with the new grid (open).
   * - P4
     - Same review. The tile's sign-off feed points assumed the top's M6 at
       2.7 um plus 5.4 um steps, and the new grid crosses at 4.128 and 4.512 um.
     - low
     - The feed points follow the new M6 pair, printed by the tile's feed
       point script.
     - The tile's sign-off ir check.
   * - P5
     - Same review. The grid arithmetic sends 90% of a pin's current through
       its stack and calls that a bound; a full bound is 6.5 mV at a tile's
       middle and 8.0 mV at its edge, still under 9.1 mV.
     - low
     - None needed.
     - The sign-off ir check on the routed top (open).
   * - P6
     - Same review. The M9 supply pins go from a 21.6 um to a 5.4 um pitch,
       about 150 pairs, which the integration notes must give.
     - low
     - The integration notes (Power) give the M9 supply pins, their width and
       pitch, from the grid script.
     - The pin count on a built top's abstract (open, no top is routed).
   * - G1
     - Review of the gate taps. A gate's clock pin now arrives ahead of its
       flops' mean by the gate and its subtree, while the registers that drive
       its enable sit at the mean, so an enable path loses that insertion.
     - high
     - None yet in the structure. Run 39 measured it.
     - Setup to the gates' ENA pins at the clock tree stage of run 39: the
       worst is ``sample_valid`` into the north word gates at -49.8 ps (an
       input port, C3); no register-driven enable is among the 20 worst
       paths. Open on global routes.
   * - G2
     - Same review. The latest gate sets the padding of every tree, so one
       deep gate raises the insertion of the whole top.
     - high
     - None yet. The clock script prints the eight latest gates with their
       flop counts.
     - Run 39: the latest gate (73 flops of a decision write queue entry)
       reached 1,084.5 ps and every tree was padded to about 1,068 ps,
       against about 1,046 ps in run 36 (open).
   * - G3
     - Same review. Gated port registers leave the port trees for the gate
       taps, and the script's comments still said otherwise.
     - medium
     - Comments brought to the script. The port register spread is judged by
       the sign-off clocks check.
     - Run 39: the 578 port register clock pins span 1,052.2 to 1,074.8 ps at
       the clock tree stage; the sign-off clocks check on a routed top (open).
   * - G4
     - Same review. A gate and the ungated flops beside it now share the clock
       path only down to the pair buffer, so the reconvergence credit on paths
       between them is smaller.
     - medium
     - None yet.
     - Setup and hold between gated and ungated flops on a routed top (open).
   * - G5
     - Same review. Trims are sized at SS, and chains of buffers speed up at FF
       more than the wire-heavy trees around them.
     - medium
     - None yet.
     - Hold at FF: run 38, whose copies' gates wrote four banks, stopped its
       hold repair at the buffer limit with -113.3 ps at the banks' write data;
       run 39, whose gates write one group each, repaired hold to +6.5 ps at
       the clock tree stage (open on global routes).
   * - G6
     - Same review. Each gate tap's tree spans its whole column.
     - medium
     - None yet.
     - Clock pin slew on a routed top (open).
   * - G7
     - Same review. The gate count check compared a number with itself, the
       fixed gate count was not compared, and an empty gate list stopped the
       script on a Tcl error.
     - low
     - The script stops when a clone hangs on a gate tap, when the fixed
       gates differ from those moved, and when no gate clocks a flop.
     - The clock tree stage of every run.
   * - G8
     - Same review. The gate taps skipped the check for sinks without a clock
       arrival.
     - low
     - The gated flops pass the same check, and the error names the sink.
     - The clock tree stage of every run.
   * - S1
     - Review of the SRAM pin buffers. A grouped SRAM is padded to the mean
       of all trees, not to the registers that write it, so it can move away
       from its writers and lose hold or write setup at its pins.
     - high
     - Each group is padded ahead of its own root, measured over its flops,
       and its SRAM pins are then padded to the mean (8806e6f).
     - Hold at FF at every SRAM write pin, in both modes, on the extraction
       and at sign-off (open; the groups' flops end 1,031 to 1,058 ps and the
       SRAM pins 1,031 to 1,055 ps at the clock tree stage of run 44).
   * - S2
     - Same review. The builder's subtree that fed a moved SRAM pin is left
       driving nothing, and kept from repair.
     - medium
     - None yet.
     - A count of clock buffers without a load after the clock script (open).
   * - S3
     - Same review. The branch from a group's root to the second SRAM of a
       pair is added after the clock net repair and never repaired.
     - medium
     - None yet.
     - Clock slew at the SRAM pins' buffers on global routes (open).
   * - S4
     - Same review. The buffers beside a macro are placed 3 um out whatever
       the halo and neighbours, all at one point, and measured before they
       are legal.
     - medium
     - Every measurement of the script now follows a legalization of its
       buffers (8806e6f). The placement beside the macro is unchanged.
     - The script's figures are taken after legalization in run 44 (closed
       for the measurement, open for the placement).
   * - S5
     - Same review. The SRAM pads are sized once from 26 ps a buffer, and the
       lifted count and the arrival of every SRAM pin are not checked.
     - low
     - None yet.
     - The spread of the SRAM pins in all four columns on global routes
       (column 3 within 48 ps in run 41, others not read).
   * - B1
     - Review of the SRAM groups balanced at their roots (8806e6f, reviewed
       after run 43 and the clock tree stage of run 44). A bank's registers
       without a gate (``write_reg``) now hang on the taps, so their clock
       and their SRAM's part at the trunk's pair buffer, and the shared path
       that the derate spares is lost.
     - high
     - None yet. The fix is to keep them on the group's net with delay
       buffers at their clock pins up to the group's flops.
     - Hold at FF from ``write_reg`` into the SRAMs and the write address
       registers, on the extraction (open).
   * - B2
     - Same review. With a nonzero ``sram_clock_lead`` the groups' flops, not
       only their SRAM pins, would be padded to come early.
     - low
     - The groups' registers are balanced to the mean with the other trees,
       and only the SRAM pins are padded to come early.
     - Run 47, with a lead of 60 ps: SRAM pins 970.0 to 994.5 ps against a
       mean of 1,040.8 ps at the port registers.
   * - B3
     - Same review. Groups are equalized at SS with delay buffers against
       differences that are mostly wire, so they part again at FF, and the
       slowest group sets the target of every tree.
     - medium
     - None yet.
     - Hold at FF between groups of different columns: -54.9 ps on the first
       global routes of run 44, a scan step from column 2's bank 2 registers
       into column 3's (open).
   * - B4
     - Same review. The second padding pass can only add delay, its pads
       start where the first pass's did, and the final spread is printed
       but not checked.
     - low
     - None yet.
     - The spread after padding, 1,030.9 to 1,057.9 ps in run 44 (within one
       pad of 26 ps), not checked by the script.
   * - B5
     - Same review. Each measurement runs a legalization of the whole block,
       which may move the builder's buffers and the flops after the trees are
       balanced, and a pin's pads are stacked at one point.
     - low
     - None yet.
     - The displacement summaries in the clock tree stage's log (open).
   * - N1
     - Review of the clock nets' routing rule at default width. The script's
       long nets get about twice the resistance, and they are kept from
       repair, so their slew is what the script builds.
     - medium
     - None needed unless measured over the limit.
     - Clock pin slew of the routed top at TT, the sign-off clocks check
       (open, no top is routed).
   * - N2
     - Same review. The estimate that balances the trees does not see the
       double spacing, so routed trees come earlier than estimated, unevenly.
     - medium
     - The trees are measured and padded with clock wires at M6's
       resistance, the builder still spacing its buffers for M5 (ecd445a).
     - Run 56: on global routes the trees come 50 to 120 ps before the
       estimate, taps' trees 1,122.0 to 1,128.8 ps, SRAM groups 1,045.0 to
       1,090.1 ps, column 3's SRAM pins 956.2 to 1,023.9 ps. Run 57, routed
       and extracted: 120 to 250 ps before the estimate, tree means 920.9 to
       1,040.3 ps, SRAM pins 30 to 90 ps ahead of their registers; the nets
       lie mostly on M6 and M7 while the estimate uses M5's resistance.
       Run 58, with the change: on global routes the taps', north, channel,
       port and gate trees' means lie at 1,062.4 to 1,095.4 ps and each
       column's SRAM pins with their write registers at 1,071.8 to
       1,088.3 ps, a spread of 33 ps; open until measured on an
       extraction.
   * - N3
     - Same review. The padding makes up for the slower nets with delay, so
       the insertion rises and the derate costs more.
     - medium
     - None yet (top_clock_tree).
     - Run 56: trunk at the taps 406 to 408 ps (352 before), every tree
       padded to 1,159 to 1,185 ps (about 1,045 before), setup at global
       route -55.8 ps against -24.2 ps.
   * - N4
     - Same review. Rectangle-only markers that remain after the change
       would show that the width was not their only cause.
     - medium
     - The rule keeps the default width.
     - Run 57 routed run 56's global routes to no violation in seven
       passes, with no rectangle-only marker after the first (closed).
   * - L1
     - If the input's idle cycles bunch (up to 850 valid beats in a row),
       blocks k and k+64 arrive 512 cycles apart at E = 8 and the latency
       rises past the bound.
     - note
     - No fix. The specification states the 640-cycle bound for idle cycles
       spread at the lane rate.
     - Bench run ``latency`` uses that spread pattern (617 cycles); with
       ``+burst_valid=850 +burst_period=1024 +beats=12288`` it reaches 685
       cycles.
