# Matlock-DFSE

Matlock-DFSE is the delayed-decision feedback sequence estimator of one line lane
of an 800G PAM4 optical DSP, built as a hard macro in ASAP7 at 1.0 GHz. It takes
64 equalized 7-bit samples per cycle at 53.125 GBd and returns 64 PAM4 decisions
per cycle to the FEC. The stream is cut into 512-symbol blocks, and each block is
decoded by one of 64 engines (a 4-state add-compare-select on the first
post-cursor with a 16-deep register-exchange survivor, a precursor slicer and an
8-tap decision-feedback tail). The engines sit eight to a tile, `dfse_tile`,
which is hardened once and placed eight times in the top, `dfse`, beside 32
sample banks and 8 decision buffers.

![dfse_tile routed: eight engines in a 188 x 95 um tile at 58% starting utilization, scan chains and clock tree in, every net on M2 to M5](runs/dfse_tile_route.png)

The tile is **signed off**: the sign-off command with --record gives SIGNOFF
PASS on its database of run 54, built by make from an empty folder at 7535eb8
(runs/dfse_tile_signoff.log, runs/dfse_tile_rebuild.rst). Its outline is
derived from the frozen RTL at 58% starting utilization (187.92 x 95.04 um).
Its committed stages, ECO included, have now built it from an empty folder
three times (runs 33 and 37, 51, 54). Run 54's detailed routing differs from run 51's on
the same global routes and thread count, on a different machine, so its
figures differ in the last ps (+10.3 against +11.4 ps setup).

The top, and so the design, is **not signed off**. Its floorplan follows the
tile (811.40 x 507.06 um, 20 um bank pin channels), its grid was designed again
from the current it carries, and its own registers sit behind clock gates, but
the top's ECO stage has not yet ended on this outline. The top is built by make from
synthesis (runs 44, 46 and 48). Its clock script balances each SRAM group at
its own root, measures its trees with their routing rule set and their delay
buffers legalized, and clocks the SRAMs 60 ps ahead of the flops; the clock
tree stage ends at -70.7 ps setup and +0.2 ps hold after 11,981 hold buffers
(run 48). The global router's default layer assignment left the long nets
across the bank band on M2 and M3, and the first global routes read -211.1 ps
setup and -39.0 ps hold (run 48); with its resistance-aware assignment they
read -34.5 ps and -23.7 ps, TNS -1.2 ns instead of -30.4 ns, with no overflow
(run 49, 1401fc0). The global route stage makes no repair on the top, and its
setup, hold and slew are left to the ECO stage on the extraction: tried on
run 49's global route parasitics in place of the extraction, its swap and
repair steps end at -25.6 ps setup, all four misses at the word gates' enables
behind `sample_valid` (review finding C3), and +3.4 ps hold (run 50); with the
stage's new repair of such gates (a stronger gate, padded back to its tree's
arrival) it ends at -18.2 ps on one endpoint, the feeder's `tile_busy`. Run 49's
detailed routing stood at 3,818 violations after its second pass when the
machine was shut down and its build was lost. Run 53 built the top again by
make from synthesis at 29529a4 on the tile of run 51, with the same clock tree
and global route figures (-34.3 ps, -23.0 ps, no overflow), and its detailed
routing was lost with the machine. Run 54 built it again at 7535eb8 on the
tile of run 54, at fourteen threads: -24.2 ps setup and -24.5 ps hold on its
first global routes with no overflow, and its detailed routing ended its first pass at 18,977 violations in
69 minutes and was stopped there, since it could not end in the session
(runs/dfse_route.rst, ninth to eleventh passes). Routed again in full from
the same global routes (run 55), it fell to 1,031 violations after eleven
passes and no further than about 40 a pass, every one of them on the clock
script's own nets, whose routing rule doubled the width on layers that allow
rectangles only. The rule now keeps the default width with double spacing
(ee250ca), and run 56 built the clock tree and global routes again with it:
-55.8 ps setup and -34.6 ps hold on the first global routes with no overflow,
and about 1,170 ps of insertion at SS (twelfth pass). Run 57 routed those
global routes to the end: no router violation after seven passes (10,308 s at
fourteen threads), the first top routed on this outline. On its extraction it
reads -60.2 ps setup and -65.1 ps hold; the ECO stage's first round repaired
that to +2.6 ps and +5.0 ps on its estimate of the changed nets, and its
routing was stopped in its second pass to end the session, so the top has no
final database yet. The flat timing of the routed top before the ECO fails
at SS (-85.9 ps at the word gates' enables behind `sample_valid`) with every
engine loop met (+22.2 ps at worst), and the routed clock trees come about
120 to 250 ps earlier than the estimate that balanced them, their means
spread over about 120 ps (thirteenth pass). Run 54 also shows where the top's clock insertion of about 1,045 ps
goes: 352 ps of trunk to the taps, and trees below them that the tiles would
let end at 759 ps, padded with 339 buffers up to the SRAM groups' trees and the
deepest gate tap, which reach 1,041.5 and 1,009.5 ps. The last routed top,
run 28 on the earlier 179.28 um tile, keeps the top's sign-off record
(runs/dfse_signoff.log): 25 checks pass, and setup (-35.5 ps), hold (-94.5 ps
at FF), slew, the port registers' clock spread and the static drop (3.05%)
stay open on their pending rows. Release 1.0, a single `make signoff` from a
clean checkout, has not been made.

The RTL is frozen at commit 48fa2d0. Three changes followed, each with its
reason (specification, RTL freeze): d265233 from the top's global route, c6877ff
(clock gates on the top's registers) from the design review, and bf2fa5d (a
gate for each word of the copies of the beat) from review finding C2. A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named, at the commit given, and runs/ keeps their
records. Timing is at SS (setup) and FF (hold) with the 5% derate and the
specification's uncertainty. Figures that rest on the SRAMs' typical-only model
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, WNS >= 0 | WNS +10.3 ps, TNS 0, routed, ECO and extracted | tile sign-off run with --record on run 54 (7535eb8), runs/signoff.csv |
| Hold, tile | met at FF | WNS +5.0 ps | same |
| Core clock, top | 1.0 GHz at SS, WNS >= 0 | routed (run 57, afe9ee0): -60.2 ps on its extraction before the ECO, +2.6 ps on the ECO round's estimate, not yet routed; flat timing -85.9 ps at SS before the ECO; before it: -55.8 ps on run 56's first global routes with the clock nets at default width (ee250ca); -24.2 ps on run 54's first global routes (7535eb8), whose clock rule did not route (run 55); built by make from synthesis: -70.7 ps at the clock tree stage (run 48), -34.5 ps on first global routes with the resistance-aware layer assignment and no repair there (run 49; -211.1 ps without it, run 48), -25.6 ps after the ECO stage's repair tried on those routes' parasitics (run 50, the word gates' enables, C3); last routed top -35.5 ps (run 28, earlier tile) | runs 48 (a5bd802), 49 (1401fc0), 50 (d1ce259), run 28 (1943699) |
| Hold, top | met at FF | routed (run 57, afe9ee0): -65.1 ps on its extraction before the ECO, +5.0 ps on the ECO round's estimate, not yet routed; before it: -34.6 ps on run 56's first global routes (ee250ca), -24.5 ps on run 54's; +0.2 ps after 11,981 hold buffers at the clock tree stage with the SRAM clocks 60 ps ahead (run 48), -23.7 ps on first global routes (run 49), +3.4 ps after the ECO stage's repair tried on their parasitics (run 50, 243 buffers); last routed top -94.5 ps (run 28) | runs 56, 54, 48, 49, 50, run 28 |
| Engine loops, flat through the hierarchy | every one of 64 >= 0 | 64 of 64 rows, +17.3 to +109.5 ps, on the routed top of run 28 (earlier tile); the run fails on the top's setup and hold | own flat timing on run 28, script of 55c0343 |
| Throughput | >= 53.125 symbols per cycle | 56.5 (full-rate workload, kept blocks) | bench workload, bf2fa5d |
| Latency, sample in to decision out | <= 640 cycles | 617 at the lane rate with one idle cycle after every four or five valid beats; 685 with 850 valid beats in every 1,024 cycles, outside the bound's conditions (specification, Latency) | bench latency (617), and the same run with `+burst_valid=850 +burst_period=1024 +beats=12288` (685), on the RTL with the reset repair |
| SLVT share | <= 28% of cells | tile 25.35% (23,904 of 94,301 cells); top 3.49% (run 28) | own level figures, tile of run 54, top of run 28 |
| Clock gating | throughout | tile 5,820 of 6,686 flops behind a gate (87.0%); top 6,620 of 7,200 flops behind 96 gates in its synthesized netlist at c6877ff, 16 gates on the copies of the beat since bf2fa5d | own level figures, tile of run 54; top synthesis |
| Clock insertion and skew | port registers within 5% of the period of their mean | tile `clk` 306.6 to 415.8 ps, skew 109.2 ps, port registers within 38.7 ps of their mean; top: port register clock pins 1,017.8 to 1,063.0 ps, mean 1,040.8 ps, on the clock tree stage's estimate (run 46); run 28 up to 150.6 ps from the mean | own level figures and sign-off clocks check on run 54; run 46 clock script; sign-off clocks check on run 28 |
| Tile outline | about 2:1, 58% at start, 17,500 to 18,200 um2 | 187.92 x 95.04 um die (17,860 um2, 1.98:1), 58.0% at start, 66.2% after the ECO | floorplan stage of run 33, level figures on run 54 |
| Top outline | at most 445,000 um2, about 1.5:1, channels <= 10 um | 811.40 x 507.06 um (411,430 um2, 1.6:1, the reason in the specification), 9.9 um channels between tiles | floorplan stage of runs 34 to 36 |
| Routing layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5 with 0 violations (runs 33 and 37) | route and ECO stages |
| Pins | samples and decisions north in bit order, the rest west | floorplan check passes on the tile of run 33 | CI floorplan check |
| Static IR drop | <= 3% (top 2.0%, tile 1.0%) | tile 0.33% on VDD and 0.39% on VSS; top 3.05% on VDD (run 28, earlier grid); the new top grid reads 0.65% in OpenROAD's analysis on the current floorplan, not yet in the sign-off | tile sign-off run on run 54; runs/dfse_signoff.log; runs/dfse_grid.rst (79cf049) |
| Scan | full scan, 35 chains | tile: 4 chains of 1,671 to 1,672 flops, every chain shifts in the routed netlist; top: 3 chains of its own (3,440, 3,440 and 320 flops, all 7,200 with the clock gates) and the 32 tile chains | own scan shift on run 54; stitch stage of run 36 |
| Planned size | about 790,000 placed cells, corrected from 240,000 (specification, Size and area) | tile 94,301 placed cells, eight tiles and about 55,000 of the top's own | run 54 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, 28 checks (run 54); top: last whole run on run 28, SIGNOFF FAIL with ir, slack, clocks and electrical open | runs/dfse_tile_signoff.log, runs/dfse_signoff.log, runs/signoff.csv, signoff/pending |

## Status

Figures here come from the commits and runs named. The tile's sign-off build is
run 54, made by make from an empty folder at 7535eb8, whose tile scripts are
those of run 51 at 29529a4; the commit that records it changes only records
and documents. The top's stages of run 54 are at the same commit, run 55 at
b4cd23f, run 56 at ee250ca and run 57 (routing, the ECO's first round and
the flat timing before the ECO) at afe9ee0. CI passed at afe9ee0 (1,601 s).

Closed:
- Specification, interface, integration notes and design review (doc/), with
  findings R1 to R19 and the latency note from the reviews of the plan, C1 to
  C8 from a review of the top's clock gates and clock script, P1 to P6 from a
  review of the top's grid, G1 to G8 from a review of the gate taps, S1 to
  S5 from a review of the SRAM pin buffers, B1 to B5 from a review of the SRAM
  groups and N1 to N4 from a review of the clock nets' routing rule, each with
  its fix and cover or marked open.
- Python reference model and generated vectors, with their tests.
- RTL of both levels at full size, E = 8, frozen at 48fa2d0, with three changes
  after the freeze (d265233, c6877ff, bf2fa5d). The top's registers that hold
  between loads sit behind clock gates with `scan_en` as the test enable, and
  the tile's netlist is unchanged by them.
- Self-checking bench from the specification (11 runs), unit benches of the
  commit through the wrap of the block number, the register block and the
  top's decision write queues, mutants and coverage, passing at 0c38661
  (bench 15 of 15, mutants 29 of 30 and 19 of 20, coverage 99.9% of lines and
  99.0% of branches). The interface (doc/interface.rst) names the run or unit
  bench that checks each case where two requests meet.
- Constraints by mode (func, shift) at both levels.
- The tile: outline derived from the frozen RTL at 58% starting utilization,
  built from its committed stages, ECO included, to GDS and its views (runs 33
  and 37, 51 and 54, runs/dfse_tile_rebuild.rst), SIGNOFF PASS with --record
  (runs/dfse_tile_signoff.log), and its own checks passing on the same
  database (runs/own_checks.rst).
- The planned size corrected to the frozen design's 790,000 placed cells, with
  its reason (specification, Size and area).
- The top's floorplan on the new tile, with bank pin channels sized from their
  pins and write trunk (runs/dfse_floorplan.rst), and its grid designed from
  the current it carries (runs/dfse_grid.rst).
- Own checks in scripts/: scan shift simulation, four-state reset simulation,
  level figures, flat timing, and the checks of the top's hand-off views (its
  Liberty models against its own timing at the ports, and its abstract read as
  a file). Each was seen to fail on a bad input (runs/own_checks.rst).

Open (signoff/pending lists the sign-off items with their figures):
- No top is routed on the current outline, so the design is not signed off.
  The last routed top (run 28, on the 179.28 um tile) missed setup by 35.5 ps
  and hold at FF by 94.5 ps, with 725 slew misses, port register clock spread
  of 150.6 ps and a static drop of 3.05%.
- Detailed routing of the top. Run 44 stood at 19,123 violations after its
  first pass (95 minutes on eight threads) and was stopped 19 minutes into
  its second, at 15,025. The tile's own routing ends its first pass at a
  similar count (16,594) and converges in three more, so the count alone does
  not show a fault; the top's first pass takes about six times as long as
  the tile's. Run 49 stood at 3,818 after its second pass and run 53 at
  19,516 after its first when their build folders were lost with the
  machine. Run 54's routing, on fourteen threads and a machine about 2.4
  times slower than run 53's, ended its first pass at 18,977 in 69 minutes and
  was stopped there (runs/dfse_route.rst, tenth and eleventh passes). Run 55
routed the same global routes on to its eleventh pass, where 1,031
violations remained, all of them on the clock script's nets and 1,023 of them
rectangle-only markers from the rule's double width. With the width back at
the default (run 56, twelfth pass), the routing was stopped at 60% of its
first pass (10,871 violations, where run 54 had 12,438) to end the session.
Run 57 routed run 56's global routes to no violation in seven passes
(thirteenth pass), so the routing itself is no longer open; what follows it
is.
- The top's ECO stage keeps a checkpoint after each round's repair and after
  its first round's routing, under the stage's input hash, so that a later
  session can go on from there. On run 57 its first round's repair ended at
  +2.6 ps setup and +5.0 ps hold on its estimate and was kept; its routing
  was stopped at 883 violations at 80% of its second pass. The final stage, the
  views, the picture of the routed top and the top's sign-off wait on it.
- The flat timing of the routed top before its ECO fails at SS on the word
  gates' enables behind `sample_valid` (-85.9 ps) while the ECO stage's own
  timing finds no word gate failing; that disagreement is not yet explained.
  FF was not run.
- The top's setup. With the resistance-aware layer assignment the bank read
  into the tiles is no longer the worst path on the first global routes
  (-25.6 ps in `g_tile[4]`, against -211.1 ps without it). `sample_valid` into
  the word gates' enables (-34.5 ps, C3) stayed after the ECO stage's repair
  (-25.6 ps, run 50): the gates' clock comes about 420 ps ahead of the port
  registers' that the input's budget follows, 169 ps of it in the ICGx1's hop
  to its tree's root. The ECO stage now gives such a gate an ICGx3 and pads
  its clock pin back to the root's arrival, which took the three failing
  enables to +49.5 ps or more in the same trial; the feeder's
  `target_engine` into `tile_busy[6][1]` (-18.2 ps) is then the one miss
  left, a long repeater chain and a capture clock on an unshared branch.
  These figures are on global route parasitics, not an extraction.
- Clock pin slews at the top. On run 49's global route parasitics, 246 clock
  pins exceed 50 ps at SS on 70 leaf nets, up to 103 ps at the tiles' clock
  pins (two tiles on one buffer) and 89 ps at SRAM clock pins; the
  specification allows 60 ps at TT. The ECO stage now sizes those nets'
  drivers up or splits the nets (run 50); the figure on an extraction is not
  yet measured.
- The top's clock structure (runs/dfse_route.rst, sixth to eighth and
  eleventh passes). Insertion is about 1,045 ps at SS: 352 ps of trunk, then
  trees that end at 553 to 759 ps for the flops, the port registers and the
  tiles (whose own 314 ps sets the 759 ps), padded with 339 buffers up to the
  SRAM groups' trees (805 to 1,042 ps) and the deepest gate tap (1,010 ps)
  (run 54). Those two are not cut to what the tiles force. Each tree
  above the tiles climbs 150 to 250 ps from the trunk in the tiles' channel to
  the bank band on its own, and a trunk of its own for the bank band is the
  next change to try. Every path
  between two trees pays the derate on the part they do not share, so hold
  needs 11,981 buffers at the clock tree stage even with the SRAM clocks
  60 ps ahead (run 47), most of them in the bank band. Review findings B1 and
  B3 to B5 on the group balancing are open.
- The global route stage makes no repair on the top: on global route
  parasitics the electrical repair did not end its first pass in 76 minutes
  (runs 39 and 41) and the setup repair its first iteration in 20 (run 45),
  and the electrical repair on the placement estimate made setup worse by
  147 ps (run 45). Slew, hold and setup are left to the ECO stage, whose
  swap and repair steps took 2 and 4 minutes on global route parasitics
  (run 50); its rerouting of the changed nets on a routed top of this outline
  has not run.
- The new grid reads 0.65% in OpenROAD's analysis with the tiles' current drawn
  at the middle of their pins, as the sign-off's run did, and 0.21% with the
  current spread. It has not been through the sign-off's ir check, and review
  finding P1 asks for a tile abstract whose pins make the analysis draw current
  where it enters.
- Flat timing, the top's scan shift and four-state runs and its level figures
  need a routed top on the current outline.
- `make views` builds both levels' hand-off views, but the top's set and its
  two checks have run only on a trial top at the clock tree stage.
- Release 1.0 (one `make signoff` from a clean checkout, runs/release_1_0.rst)
  is not made.

## Use

The test command is

    make ci

It runs the model tests, the unit benches, the bench, mutants and coverage of
both levels, the tile's flow through scan stitching, the early sign-off checks
of both levels and the floorplan and chain check, and ends with a line
`N passed, N failed`. CI runs `.ci/run` from a clean clone, which installs what
a fresh machine lacks and then calls `make ci`. `CI_THREADS` (default 6) sets
the threads of each of its two lanes.

| Command | Does |
|---|---|
| `make signoff` | both levels to GDS and views, the sign-off command on each, and the own checks (hours, outside CI) |
| `make tile-gds tile-views` | the tile to GDS through its ECO stage, and its views for the top |
| `make top-gds` | the top to GDS, after the tile |
| `make views` | both levels to GDS and their hand-off views: abstract (LEF), netlist, SPEF and Liberty at SS, FF and TT, and the constraints of each mode, in build/dfse_tile/views/ and build/dfse/views/ beside each level's final.gds |
| `make tile-stitch` | the tile through scan stitching, as CI runs it |
| `python3 model/gen_cases.py` | regenerates the test vectors in tests/cases (`--check` compares) |
| `tests/unit/run.sh` | the unit benches: the feeder and the commit through the wrap of the block number, the register block at the edges of its handshakes, and the top's decision write queues |
| `signoff run signoff/dfse.toml --only design,bench --out build/signoff/dfse` | the bench at the top, and the tile where it stands |

The SRAMs have a typical-only model, which the top's views use at every corner,
so every figure that rests on it (any path through a bank) is an estimate.

The tools needed are the installed `signoff` command (the project's sign-off,
of which only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a cache folder, and every stage is redone
when its inputs' content changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (with floorplan and clock trees), interface, integration, design review |
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation models of the SRAMs (overwriting) and of the clock gate cell |
| model/ | Python reference model and the vector generator |
| tb/ | self-checking top-level testbench |
| tests/ | model tests, generated vectors (tests/cases), the unit benches, the four-state benches and planted faults |
| constraints/ | SDC of both levels in the modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| scripts/ | CI and sign-off drivers, the floorplan check and the own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | run table, run records, layout pictures and report excerpts |
