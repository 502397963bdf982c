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
PASS on its database of run 58, built by make from an empty folder at
a9a4382's tile scripts, which are those of run 51 (runs/dfse_tile_signoff.log,
runs/dfse_tile_rebuild.rst). Its outline is derived from the frozen RTL at 58%
starting utilization (187.92 x 95.04 um). Run 58 repeated run 37's database
stage for stage (+11.4 ps setup, +5.1 ps hold), so the committed stages give
the same tile on machines of one kind; run 54, on a slower kind, routed it
differently (+10.3 ps).

The top, and so the design, is **not signed off**. Its floorplan follows the
tile (811.40 x 507.06 um, 20 um bank pin channels), its grid was designed from
the current it carries, and its own registers sit behind clock gates. Run 58
built it from synthesis on the tile of run 58, with the RTL's reset repair
(dcb07e0) and the clock trees measured at M6's wire resistance (ecd445a), and
routed it to no violation. Run 59 ended its ECO stage (70be9b8) and gave the
first final top on this outline (da77885), pictured below: both ECO rounds
routed clean, but the final extraction reads -136.1 ps setup and -31.3 ps
hold, against +10.4 ps and +5.0 ps on the second round's estimate, because the
clock nets that the ECO changes route far worse than it estimates
(runs/dfse_route.rst, fifteenth pass). The sign-off run with --record on
that top ends in SIGNOFF FAIL: 26 checks pass, slack (-136.1 ps setup, -31.3
ps hold) and clocks (port skew 52.3 ps, clock pin slew 102.6 ps at TT) are
open, and ir and electrical fail only on their pending rows, under which
nothing fails any more (drop 1.06% on VDD and 1.04% on VSS); both rows are
removed (runs/dfse_signoff_run59.log). Its views pass the own view checks,
and its scan shift, four-state run on the netlists and level figures pass;
the flat timing fails at SS and FF with every engine loop met.

![dfse routed, run 59: eight tiles in four columns over the bank rows, 811 x 507 um](runs/dfse_route.png)

The RTL is frozen at commit 48fa2d0. Four changes followed, each with its
reason (specification, RTL freeze): d265233 from the top's global route,
c6877ff (clock gates on the top's registers) from the design review, bf2fa5d
(a gate for each word of the copies of the beat) from review finding C2, and
dcb07e0 (the core reset of the top held one edge past the tiles', and a status
request held across `presetn` acknowledged without a copy) from two failing
tests. A later RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures come from the runs named, at the commit given, and runs/ keeps their
records. Timing is at SS (setup) and FF (hold) with the 5% derate and the
specification's uncertainty. Figures that rest on the SRAMs' typical-only model
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, WNS >= 0 | WNS +11.4 ps, TNS 0, routed, ECO and extracted | tile sign-off run with --record on run 58 (a9a4382), runs/signoff.csv |
| Hold, tile | met at FF | WNS +5.1 ps | same |
| Core clock, top | 1.0 GHz at SS, WNS >= 0 | +2.6 ps on run 61's final top, every mode and corner; -0.9 ps on run 60, -136.1 ps on run 59 | top sign-off run with --record on run 61 (6de6e8c), runs/signoff.csv, runs/dfse_signoff.log; runs/dfse_route.rst, fifteenth to seventeenth passes |
| Hold, top | met at FF | +3.5 ps at FF, +7.0 ps at TT, +8.3 ps at SS on run 61, every mode and corner (36 of 36 slack items); run 60: -8.9 ps at SS, -7.1 ps at FF in shift | top sign-off run with --record on run 61 (6de6e8c); sign-off run `--only slack,clocks` on run 60 (c1b72a3) |
| Engine loops, flat through the hierarchy | every one of 64 >= 0 | 64 of 64 rows, +25.4 ps at worst, on run 61's final top; the run fails at SS on setup (-26.8 ps, bank reads into the southern tiles) and passes at FF on hold (+1.7 ps) | own flat timing at SS and FF, runs/dfse_flat_loops_run61.txt, runs/dfse_flat_timing_run61.txt |
| Throughput | >= 53.125 symbols per cycle | 56.5 (full-rate workload, kept blocks) | bench workload, bf2fa5d |
| Latency, sample in to decision out | <= 640 cycles | 617 at the lane rate with one idle cycle after every four or five valid beats; 685 with 850 valid beats in every 1,024 cycles, outside the bound's conditions (specification, Latency) | bench latency (617), and the same run with `+burst_valid=850 +burst_period=1024 +beats=12288` (685), on the RTL with the reset repair |
| SLVT share | <= 28% of cells | tile 25.35% (23,909 of 94,327 cells); top 2.60% (1,559 of 60,025 cells, run 61) | own level figures on the final databases of runs 58 and 61 |
| Clock gating | throughout | tile 5,820 of 6,686 flops behind a gate (87.0%); top 6,620 of 7,202 flops behind a gate (91.9%) | own level figures on the final databases of runs 58 and 61 |
| Clock insertion and skew | port registers within 5% of the period of their mean | tile `clk` 306.8 to 417.9 ps, skew 111.0 ps, port registers within 39.3 ps of their mean; top: trees padded to 1,068.0 to 1,090.5 ps on the clock tree stage's estimate (run 58); `clk` 767.1 to 1,086.9 ps over all registers of the final top (run 61); port registers within 31.6 ps of their mean at SS (limit 50 ps) and register clock pins at 46.5 ps of slew at most at TT (limit 60 ps) on run 60, against 52.3 ps and 102.6 ps on run 59 | own level figures on runs 58 and 61; run 58 clock script; sign-off run `--only slack,clocks` on run 60 (c1b72a3), runs/dfse_signoff_run60_timing.log |
| Tile outline | about 2:1, 58% at start, 17,500 to 18,200 um2 | 187.92 x 95.04 um die (17,860 um2, 1.98:1), 58.0% at start, 66.3% after the ECO | floorplan stage of run 33, level figures on run 58 |
| Top outline | at most 445,000 um2, about 1.5:1, channels <= 10 um | 811.40 x 507.06 um (411,430 um2, 1.6:1, the reason in the specification), 9.9 um channels between tiles | floorplan stage of runs 34 to 36 |
| Routing layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5 with 0 violations (runs 33 and 37); top routed on M2-M7 with 0 violations, ECO rounds, clock fix and trim stages included (run 61) | route, ECO, clock fix and trim stages |
| Pins | samples and decisions north in bit order, the rest west | floorplan check passes on the tile of run 33 | CI floorplan check |
| Static IR drop | <= 3% (top 2.0%, tile 1.0%) | tile 0.33% on VDD and 0.39% on VSS; top 1.06% on VDD and 1.04% on VSS | tile sign-off run on run 58; top sign-off run on run 59 (runs/dfse_signoff_run59.log) |
| Scan | full scan, 35 chains | tile: 4 chains of 1,671 to 1,672 flops, every chain shifts in the routed netlist; top: 35 chains, 60,690 scan flops, every chain shifts in the final netlists of run 59 (not run on runs 60 and 61) | own scan shift on runs 58 and 59 |
| Planned size | about 790,000 placed cells, corrected from 240,000 (specification, Size and area) | tile 94,327 placed cells, eight tiles and about 55,000 of the top's own | run 58 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, 28 checks (run 58, a9a4382); top: SIGNOFF PASS, 30 checks, with --record on run 61 (trim stage at 6de6e8c, pending list of 78ecbeb); SIGNOFF FAIL on run 59 (da77885); run 60 ran `--only slack,clocks` | runs/dfse_tile_signoff.log, runs/dfse_signoff.log (run 61), runs/dfse_signoff_run59.log, runs/dfse_signoff_run60_timing.log, runs/signoff.csv, signoff/pending |

## Status

Figures here come from the commits and runs named. The tile's sign-off build
is run 58, made by make from an empty folder, and its sign-off run is at
a9a4382. The top of run 58 is built by make at a9a4382, whose top scripts
are those of ecd445a, on that tile, to its routed database; run 59 is its ECO
stage at 70be9b8 and its final stage, views and GDS at da77885, with the own
checks and the sign-off run with --record on that database. Run 60 is the
clock fix stage (c1b72a3) on run 59's ECO database, then the final stage,
views, GDS and picture, with the own checks (the scan shift left out) and a
sign-off run `--only slack,clocks`. Run 61 is the trim stage (6de6e8c) on run
60's clock fix database, then the final stage, views, GDS and picture, the own
checks (the scan shift left out), and the top's sign-off run with --record, which ends in
SIGNOFF PASS. CI passed at the landing of 559aff9.

Closed:
- Specification, interface, integration notes and design review (doc/), with
  findings R1 to R19 and the latency note from the reviews of the plan, C1 to
  C8, P1 to P6, G1 to G8, S1 to S5, B1 to B5 and N1 to N4 from later reviews,
  each with its fix and cover or marked open.
- Python reference model and generated vectors, with their tests.
- RTL of both levels at full size, E = 8, frozen at 48fa2d0, with four changes
  after the freeze (d265233, c6877ff, bf2fa5d, dcb07e0). A pulse on `rst_n`
  that one `clk` edge samples low is a full core reset, and the first status
  snapshot after `presetn` is never one from before it (interface, Resets and
  Status snapshot).
- Self-checking bench from the specification (12 runs), unit benches of the
  commit through the wrap of the block number, the register block and the
  top's decision write queues, mutants and coverage at dcb07e0 (bench 12 of
  12 runs, mutants 29 of 30 and 19 of 20, 99.9% of lines and 98.6% of
  branches, runs/core_reset_pulse.rst). The interface names the run or unit
  bench that checks each case where two requests meet.
- Constraints by mode (func, shift) at both levels.
- The tile: built from its committed stages, ECO included, to GDS and its
  views (runs 33 and 37, 51, 54 and 58), SIGNOFF PASS with --record, and its
  own scan shift, four-state runs on RTL and routed netlist, and level figures
  passing on the same database (runs/dfse_tile_rebuild.rst).
- The planned size corrected to the frozen design's 790,000 placed cells, with
  its reason (specification, Size and area).
- The top's floorplan on the new tile, with bank pin channels sized from their
  pins and write trunk (runs/dfse_floorplan.rst), and its grid designed from
  the current it carries (runs/dfse_grid.rst).
- Own checks in scripts/: scan shift simulation, four-state reset simulation
  (RTL and routed netlists in `make signoff`), level figures, flat timing, and
  the checks of the top's hand-off views. Each was seen to fail on a bad input
  (runs/own_checks.rst). The flat timing reads the top's constraints as its
  views resolve them, so that its port budgets match the top's sign-off.
- The top's sign-off: SIGNOFF PASS with --record on run 61 (30 checks;
  setup +2.6 ps, hold +3.5 ps at FF; runs/dfse_signoff.log), after the trim
  stage (`flow/dfse/trim.tcl`, runs/dfse_route.rst, seventeenth pass).
- The top's final database, views, GDS and picture (run 59, run 60 after the
  clock fix stage and run 61 after the trim stage), its views checked by check_lef and check_models at SS
  and FF, its level figures passing, and its scan shift (run 59) and
  four-state run on the final netlists passing.
- The top's clock pin slew and port register skew: the sign-off clocks check
  passes on run 60 (46.5 ps at TT against 60 ps, 31.6 ps against 50 ps) and
  on run 61.

Open (signoff/pending lists the sign-off items with their figures):
- The own checks on run 61's top: the scan shift was not run on it (it passed
  on run 59; the trim stage adds 25 buffers), and the flat timing fails at SS
  (below); the four-state run on its final netlists passes.
- The top's clock structure (`top_clock_tree`): about 1,080 ps of insertion at
  SS, set by the SRAM groups and the deepest gate tap, not cut to what the
  tiles force, so hold takes about 12,000 buffers at the clock tree stage.
  Review findings B1 and B3 to B5 on the group balancing are open.
- Flat timing (`flat_timing`): setup -26.8 ps at SS on run 61 (bank reads
  into engine 0 of the southern tiles), every engine loop met, hold at FF met
  (+1.7 ps). On the worst path the stage from the top's last buffer into the
  tile's first cell takes 187.8 ps, and the tile's views give each input pin
  one setup value, so the top's timing by the views does not see a long net's
  slew inside the tile (runs/own_checks.rst, run 61).
- Release 1.0 (one `make signoff` from a clean checkout, runs/release_1_0.rst)
  is not made. From an empty build folder the tile takes about 70 minutes on
  twelve threads and the top, to its routed database, about 3 hours on
  fourteen, then about 2 hours of ECO, 2 hours of clock fix stage and 2 hours
  of trim stage; the top's sign-off run takes about 2.6 hours, most of it drc, and needs the
  machine's memory to itself (a run beside the scan shift was killed at
  41 GB).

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
| `make top-gds` | the top to GDS, after the tile, through its ECO (`top-eco`), clock fix (`top-fix`) and trim (`top-trim`) stages |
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
