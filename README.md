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

![dfse_tile routed: eight engines in a 179 x 91 um tile, scan chains and clock tree in, every net on M2 to M5](runs/dfse_tile_route.png)

The tile is **signed off**: its sign-off run on the database of its ECO stage
ends in SIGNOFF PASS (setup +9.4 ps at SS, hold +5.1 ps at FF, runs/dfse_tile_signoff.log).
The top, and so the design, is **not signed off**. It is routed to GDS at full
size with no router violation (run 28), and its whole sign-off run
(runs/dfse_signoff.log) passes 25 checks, DRC and LVS among them, and leaves four
open on their pending rows: setup misses by 35.5 ps at SS and hold by 94.5 ps at
FF (the sample banks' write data), 725 pins exceed the slew limit, the port
registers' clocks spread up to 150.6 ps from their mean, and the static drop is
3.05% against 2%. The run's verdict is FAIL only on the stale pending row of
DRC, which is since removed (Status below).

The RTL is frozen at commit 48fa2d0. One change followed, with its reason from the
top's global route (d265233, specification, RTL freeze). A later RTL change needs
a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named, at the commit given, and runs/ keeps their
records. Timing is at SS (setup) and FF (hold) with the 5% derate and the
specification's uncertainty. Figures that rest on the SRAMs' typical-only model
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, WNS >= 0 | WNS +9.4 ps, TNS 0, routed, ECO and extracted | tile sign-off run with --record on the ECO database (layout of aff3f66), runs/signoff.csv |
| Hold, tile | met at FF | WNS +5.1 ps | same |
| Core clock, top | 1.0 GHz at SS, WNS >= 0 | WNS -35.5 ps, TNS -0.36 ns routed and extracted (feeder position into the banks' write address); -0.5 ps placed with ideal clocks | top final stage, run 28, scripts of 1943699 |
| Hold, top | met at FF | WNS -94.5 ps routed and extracted (bank write data of tile 4) | same |
| Engine loops, flat through the hierarchy | every one of 64 >= 0 | 64 of 64 rows, +17.3 to +109.5 ps (g_tile[2] engine 3 worst, runs/dfse_engine_loops.txt); the run fails on the top's setup at SS (WNS -50.5 ps, sample_valid into beat_data) and its hold at FF (WNS -94.5 ps) | own flat timing on the routed top of run 28, script of 55c0343 |
| Throughput | >= 53.125 symbols per cycle | 56.5 (full-rate workload, kept blocks) | bench workload, d265233 |
| Latency, sample in to decision out | <= 640 cycles | 617 | bench latency, d265233 |
| SLVT share | <= 28% of cells | tile 26.95% routed after its ECO; top 3.49% routed (1,927 of 55,286 cells) | own level figures on each final database (tile after its ECO, top run 28) |
| Clock insertion and skew | port registers within 5% of the period of their mean | tile `clk` 296.8 to 425.8 ps, skew 129.0 ps over its registers; top `clk` 666.3 to 997.1 ps, skew 330.8 ps over its registers (port registers up to 150.6 ps from their mean, open), `pclk` 101.7 to 125.9 ps | own level figures on each final database (tile after its ECO, top run 28); sign-off clocks check on run 28 |
| Tile outline | about 2:1, 58% at start | 1.97:1 (179.28 x 90.99 um die), 63.6% at start, 72.4% after the ECO | tile sign-off run after the ECO |
| Top outline | about 1.5:1, channels <= 10 um | 1.6:1 (776.84 x 485.46 um), 9.9 um channels | top floorplan |
| Routing layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5 with 0 violations; top routed on M2-M7 with 0 violations, M8-M9 for the grid | route stage of each level |
| Pins | samples and decisions north in bit order, the rest west | floorplan check passes at both levels | CI floorplan check |
| Static IR drop | <= 3% (top 2.0%, tile 1.0%) | tile 0.26%; top 3.05% on VDD and 2.81% on VSS, worst inside the north tile of the east column | tile sign-off run; top whole sign-off run on run 28 (runs/dfse_signoff.log) |
| Scan | full scan, 35 chains | tile: 4 chains of 1,671 to 1,672 flops; top: 3 chains of its own (3,440, 3,440 and 320 flops) and the 32 tile chains, gated by scan_en; shift simulation of the routed top passes (60,688 of 60,688 scan flops, every chain shifts) | own scan shift check on run 28 |
| Planned size | about 240,000 placed cells | about 800,000 (tile 93,686 placed, eight tiles and the top) | tile sign-off run after the ECO |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS, 27 checks; top whole run on run 28: SIGNOFF FAIL only on the stale pending row of drc (since removed; DRC passes on 765 of 3,822 windows), 25 checks pass, ir, slack, clocks and electrical open on their rows | runs/dfse_tile_signoff.log, runs/dfse_signoff.log, runs/signoff.csv, signoff/pending |

## Status

Closed:
- Specification, interface and design review (doc/), with findings R1 to R19
  and the latency note. R16 to R19 come from a second review of the plan, each
  with its bench run or unit bench, all passing on the design as it stands.
- Python reference model and generated vectors, with their tests.
- RTL of both levels at full size, E = 8, frozen at 48fa2d0, with one change
  after the freeze (d265233).
- Self-checking bench from the specification (11 runs, about 6 s of
  simulation) and a unit bench through the wrap of the block number. Mutants
  (tile 27 of 30 and 17 of 20, top 29 of 30 and 19 of 20) and coverage (tile
  100% of lines and 99.1% of branches, top 99.9% and 99.0%) pass and run in CI.
- Constraints by mode (func, shift) at both levels.
- The tile from RTL to GDS: scan chains stitched by location, clock tree from
  its west pin, routing on M2 to M5 with no violation, an ECO stage that closes
  setup, hold and slew on the routed tile (runs/dfse_tile_eco.rst), fill, GDS,
  DRC and LVS clean, and its views for the top (LEF, Liberty at SS, TT and FF,
  each written in a session with one corner, netlist and SPEF).
- The tile's sign-off: SIGNOFF PASS with --record on its ECO database, 27
  checks passing (runs/dfse_tile_signoff.log, figures in runs/signoff.csv).
- The top from RTL to GDS at full size on the tile's final views: scan chains
  stitched (two on clk, one on pclk, the tile chains gated by scan_en and
  buffered at their ports), its clock tree built as the plan draws it (a
  balanced trunk in the channel between the tile rows, a tap per column channel,
  flop, SRAM, tile and port register branches padded to one mean latency), and
  routing to GDS with no router violation (run 28, runs/dfse_route.rst, picture
  runs/dfse_route.png).
- Own checks in scripts/: scan shift simulation through every chain, a
  four-state reset simulation in Icarus, the level figures (SLVT share,
  utilization, clock insertion and skew) and flat timing of the top through its
  tiles with every engine's loop slack. Each was seen to fail on a bad input
  (runs/own_checks.rst).
- The top's whole sign-off run on run 28 with --record (runs/dfse_signoff.log,
  figures in runs/signoff.csv): lock, size, design, structure, equiv, rtl,
  coverage, bench, gatesim, mutants, crossings, placement, lvs, drc (765 of the
  die's 3,822 windows), grid, routing, macros, power, parasitics, corners,
  constrained, exceptions, sdc, levels, goals and faults pass; ir, slack,
  clocks and electrical are open on their pending rows. It peaked at 36 GB (its
  LVS); a first attempt was killed by the kernel when the command's own process
  reached 43.5 GB beside a 2.4 GB clock tree stage, so it runs alone.
- Flat timing of the routed top of run 28 at SS and FF: all 64 engine loops
  listed and positive (+17.3 to +109.5 ps); the run fails on the top's own
  setup and hold (signoff/pending, flat_timing).
- `make signoff`, which rebuilds both levels to GDS and runs the sign-off
  command and the own checks.

Open (signoff/pending lists the sign-off items with their figures):
- The top misses setup by 35.5 ps (the feeder's position into the banks' write
  address, and the decision outputs, whose registers the placer keeps 111 um
  from their pins) and hold at FF by 94.5 ps at the banks' write data, where
  the SRAM clock comes 131 ps after the write data registers' clock (run 28).
  The sample bank read into the tile misses by 17.8 ps, against 184.7 ps in run
  22, since the setup repair on global routes now buffers its read mux wires.
- The ECO stage that closes the tile did not converge on the top: its detailed
  routing stood at 63 violations in a bank pin channel after 80 minutes (run
  29). The top's final stage reads the routed database.
- The top's column trees spread inside each column. Three taps per column
  (d612a20) narrow the spread at the clock tree stage (port registers within
  24 ps of their mean at SS, setup -26.1 ps against -38.4 ps) and at global
  route (-83.9 ps against -152.7 ps, run 30). Routed (run 32, the flow at
  75595db), that top reads in the sign-off command's slack and electrical
  checks -54.9 ps setup (TNS -0.12 ns, the sample bank read into the tile; the
  outputs meet their budgets), -58.4 ps hold at FF (the banks' write data),
  656 slew misses and port registers within 61.1 ps of their mean, against
  -35.5 ps, -94.5 ps, 725 and 150.6 ps for run 28. It has no whole sign-off
  run (runs/dfse_route.rst, fifth pass).
- The top's static drop is 3.05% on VDD and 2.81% on VSS against 2%, worst
  inside the north tile of the east column, fed from the 36 M9 pin shapes of
  each supply (run 28).
- The top's port registers' clocks spread up to 150.6 ps from their mean at
  SS against 50 ps (beat_valid_reg, which lies in the band along the tiles,
  about 210 um from its port tree's driver; d612a20 puts it on the band's tap),
  and 14 clock pins see up to 147 ps of slew at TT against 60 ps (run 28).
- Flat through the tiles, the routed top misses setup at SS by 50.5 ps on the
  sample_valid input into the beat_data registers (the sign-off run, with the
  tiles' Liberty views, reads -35.5 ps elsewhere), and hold at FF by 94.5 ps.
- A trial (run 31) hung each SRAM clock pin on the tree of its write registers
  and moved the north port registers under their pins. It met timing at
  placement and reached +0.6 ps at the clock tree stage, but read -167.9 ps
  setup and -81.2 ps hold at global route, against -152.7 and -58.2 ps in run 27:
  the SRAM buffers stood 50 to 180 um from their feeds, and the drain's control
  reached decision registers along the whole north edge. The flow keeps run
  28's SRAM trees and placement (runs/dfse_route.rst, fourth pass).
- The tile's signed-off database came from the two ECO rounds run one at a
  time. The ECO stage as committed (both rounds in one call, a round without
  changed nets left unrouted) has not yet run through on the tile.
- The top's own registers have no clock gates. The tile gates every engine's
  front end.
- The planned size is missed by a factor of about three. The engine is 6,358
  cells in logic alone against 3,700 to 4,600 planned, and synthesis for delay
  roughly doubles it. E is at its smallest allowed value. The locked planned
  sizes (56,000 cells for the tile and 32,000 for the top) are twice the
  specification's estimates of 28,000 and 16,000 (pending row planned_size).
- The tile starts at 63.6% utilization against 58%, because its outline was set
  from a first synthesis of 76,643 cells and the RTL then grew to 85,446.
- Synthesis merges registers that are equal in every engine (tap_triple), so an
  engine reads another engine's copy.

## Use

The test command is

    make ci

It runs the model tests, the unit bench, the bench, mutants and coverage of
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
| `make tile-stitch` | the tile through scan stitching, as CI runs it |
| `python3 model/gen_cases.py` | regenerates the test vectors in tests/cases (`--check` compares) |
| `tests/unit/run.sh` | the unit bench of the feeder and the commit through the wrap of the block number |
| `signoff run signoff/dfse.toml --only design,bench --out build/signoff/dfse` | the bench at the top, and the tile where it stands |

The tools needed are the installed `signoff` command (the project's sign-off,
of which only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a cache folder, and every stage is redone
when its inputs' content changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (with floorplan and clock trees), interface, design review |
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation models of the SRAMs (overwriting) and of the clock gate cell |
| model/ | Python reference model and the vector generator |
| tb/ | self-checking top-level testbench |
| tests/ | model tests, generated vectors (tests/cases), the unit bench, the four-state benches and planted faults |
| constraints/ | SDC of both levels in the modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| scripts/ | CI and sign-off drivers, the floorplan check and the own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | run table, run records, layout pictures and report excerpts |
