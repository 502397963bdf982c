Runs
====

Each row is one run of the flow that decided something. Setup (WNS, TNS) is at
SS and hold at FF, with ideal clocks before the clock tree and propagated clocks
after it, on placement estimates up to the tree, global route parasitics at
global route and extracted parasitics after detailed routing. Overflow is the
placer's estimate at the end of global placement, or the global router's own
figure at global route. Area is the placed cell area with taps, and the
utilization of the core outside macros.

=====  =========  ===============================  ========  =========  =======  ======  =========  ======  =============
Run    Level      Change                           Stage     WNS, ps    TNS, ps  Hold    Overflow   DRC     Area, um2
=====  =========  ===============================  ========  =========  =======  ======  =========  ======  =============
1      dfse_tile  first synthesis, 76,643 cells    place     +12.3      0        --      --         --      10,233 (65%)
2      dfse_tile  RTL at 85,446 cells              place     +13.2      0        --      1.50%      --      10,959 (70%)
3      dfse_tile  scan enable tree buffered        place     +13.2      0        --      1.50%      --      11,049 (70%)
4      dfse       bank rows abutting               pdn       --         --       --      --         --      --
5      dfse       bank rows 4 um apart             gpl       --         --       --      0.59% (1)  --      --
6      dfse       routability mode off at the top  gpl       -401       -81,141  --      --         --      5,776 (2)
7      dfse       column stages kept, valids in    gpl (3)   -331       -27,348  --      --         --      --
                  the middle
8      dfse       pin channels without rows        place     -154       -3,860   --      --         --      187,752 (50%)
9      dfse       input flops, slot choice in      place     -158       -989     --      --         --      187,995 (50%)
                  three cycles
10     dfse       slot lookup beside each tile     place     +0.5       0        --      --         --      188,045 (50%)
11     dfse_tile  scan stitched, clock tree        cts       -0.55      -0.55    +8.2    --         --      11,307 (72%)
12     dfse_tile  global route on M2 to M5         groute    -57.3      -953     -2.1    0          --      11,384 (72%)
13     dfse_tile  detailed route, fill, extracted  route     -51.4      -493     -1.3    0          0       11,331 (72%)
14     dfse_tile  threshold-swap ECO, rejected     eco       -0.20      -0.20    -11.0   0          0 (4)   11,331 (72%)
15     dfse       trunk, SRAMs on flop leaves      cts       -115.3     -1,875   -58.2   --         --      --
16     dfse       SRAM trees drawn by the script   cts       -49.3      -269     +1.6    --         --      --
17     dfse       beat registered per column,      cts       -90.4      -779     -28.1   --         --      --
                  trunk repeaters, tiles padded
18     dfse       global route, repair left out    groute    -288.0     -91,445  -227.2  0          --      189,760 (51%)
19     dfse       detailed route, fill, extracted  route     -263.2     -51,156  -195.5  0          0       189,760 (51%)
20     dfse       copies load every cycle, taps    cts       -43.0      -573     +4.2    --         --      189,041 (50%)
                  fixed before the tree builder
21     dfse       global route, repair left out    groute    -255.8     -35,924  -45.5   0          --      189,041 (50%)
22     dfse       detailed route, fill, extracted  route     -184.7     -8,024   -72.6   0          0       189,041 (50%)
23     dfse       global route with setup and      groute    -121.8     -7,180   -37.0   0          --      --
                  hold repair (trial, 4 threads)
24     dfse_tile  ECO round 1: swaps, slew and     eco       +6.2       0        -3.5    0          0       --
                  hold cells, touched nets routed
25     dfse_tile  ECO round 2 on round 1's         eco       +9.4       0        +5.1    0          0       11,393 (72%)
                  extraction
26     dfse       port registers on trees of       cts       -38.4      -302     +4.0    --         --      --
                  their own, tile views after ECO
27     dfse       global route, setup repair       groute    -152.7     -2,221   -58.2   0          --      --
                  without buffer removal
28     dfse       detailed route, fill, extracted  route     -35.5      -362     -94.5   0          0       189,028 (50%)
29     dfse       ECO round 1 on run 28            eco       +11.1 (5)  0        +5.0    --         63      --
30     dfse       three taps per column (trial)    groute    -83.9      -1,036   -56.6   0          --      --
31     dfse       SRAM clocks on the write         cts       +0.6       0        -3.3    --         --      189,308 (51%)
                  registers' tree, north port
                  registers under their pins
                  (trial)
31     dfse       global route, setup repair       groute    -167.9     -4,101   -81.2   0          --      --
32     dfse       run 30 routed: detailed route,   route     -54.9      -125     -63.3   0          0       189,056 (50%)
                  fill, extracted
33     dfse_tile  outline at 58% starting          cts       +1.1       0        +3.9    --         --      11,399 (66%)
                  utilization, committed stages
33     dfse_tile  global route, setup repair       groute    -13.8      -136     +4.6    0          --      11,424 (66%)
                  without buffer removal
33     dfse_tile  detailed route, extracted        route     -0.3       -0.3     -3.1    0          0       --
33     dfse_tile  ECO stage, two rounds in one     eco       +11.2      0        +5.1    0          0       11,431 (66%)
                  call
34     dfse       trial: 811 x 507 um die, 20 um   cts       -60.8      -122     +3.2    --         --      --
                  pin channels, clock nets at
                  double width, early tile views
34     dfse       global route, setup repair       groute    -168.2     -3,987   -29.8   0          --      --
35     dfse       trial: SRAM group trees, wires   cts       -110.3     -4,127   +1.9    --         --      --
                  under 120 um, slews 20% under
35     dfse       global route before repair       groute    -329.6     -64,028  -68.2   0          --      --
                  (stopped in the repair)
36     dfse       trial: top clock gates (96,      cts (6)   -158.9     --       --      --         --      --
                  c6877ff) on run 35's script
36     dfse       global route before repair       groute    -322.7     -32,076  -188.3  0          --      --
                  (stopped in the repair)
37     dfse_tile  ECO with the clock pin repair    eco       +11.4      0        +5.1    0          0       11,431 (66%)
                  from run 33's route
38     dfse       trial: gate taps, on run 36's    cts (7)   -95.0      --       -113.3  --         --      --
                  placement and views
39     dfse       gate taps, from synthesis on     cts       -94.5      -2,332   +6.5    --         --      199,896 (49%)
                  bf2fa5d, run 33's tile views
39     dfse       global route before repair       groute    -235.1     -23,224  -20.8   0          --      --
40     dfse       SRAM pins on their groups'       cts       -122.7     -4,715   -5.9    --         --      --
                  roots, padded at the pins
41     dfse       run 40 with the SRAM pins'       cts       -86.1      -2,279   -5.9    --         --      202,077 (49%)
                  buffers beside the macros
41     dfse       global route before repair       groute    -193.5     -23,365  -17.7   0          --      --
42     dfse       run 41 with the group key fixed  cts (8)   -92.6      --       -56.6   --         --      --
                  (every gate clocked)
43     dfse       SRAM groups balanced at their    cts (9)   -261.9     --       -135.1  --         --      --
                  roots, routing rule set first
44     dfse       from synthesis by make, hold     cts       -70.6      -1,004   -27.7   --         --      --
                  repair up to 30% of instances
45     dfse       global route repair on the       groute    -340.4     --       -25.5   0          --      --
                  extracted wire load (10)
44     dfse       global route, no repair          groute    -188.1     -27,436  -54.9   0          --      --
44     dfse       detailed route, stopped in its   route     --         --       --      --         15,025  --
                  second pass
46     dfse       routing rule only on the clock   cts       -70.7      -1,002   -27.7   --         --      --
                  script's nets over 20 um
46     dfse       global route, no repair          groute    -311.8     -32,955  -55.6   0          --      --
47     dfse       SRAM clocks 60 ps ahead (trial   cts       -70.7      -850     +0.2    --         --      --
                  on run 44's placement)
47     dfse       global route, no repair          groute    -195.8     -29,456  -41.8   --         --      --
48     dfse       run 47's clock tree by make      cts       -70.7      -844     +0.2    --         --      202,253 (50%)
48     dfse       global route, no repair          groute    -211.1     -30,430  -39.0   0          --      --
49     dfse       resistance-aware layer           groute    -34.5      -1,192   -23.7   0          --      --
                  assignment, on run 48's tree
50     dfse       ECO swaps and repair on run      eco (11)  -25.6      -50      +3.4    --         --      --
                  49's global route parasitics
49     dfse       detailed route, stopped in its   route     --         --       --      --         3,818   --
                  third pass (machine shut down)
51     dfse_tile  rebuilt from an empty folder     eco       +11.4      0        +5.1    --         0       11,431 (66%)
52     dfse       early tile views (withdrawn)     groute    --         --       --      --         --      --
53     dfse       from synthesis by make on run    cts       -70.7      -853     +0.2    --         --      202,253 (50%)
                  51's views
53     dfse       global route, no repair          groute    -34.3      -1,153   -23.0   0          --      --
54     dfse_tile  rebuilt again, slower machine,   eco       +10.3      0        +5.0    --         0       11,429 (66%)
                  detailed routing differs
54     dfse       from synthesis at 14 threads     cts       -60.9      -1,456   -7.9    --         --      202,254 (50%)
                  on run 54's tile views
54     dfse       global route, no repair          groute    -24.2      -922     -24.5   0          --      --
54     dfse       detailed route, stopped after    route     --         --       --      --         18,977  --
                  its first pass
55     dfse       run 54's global routes routed    route     --         --       --      --         1,031   --
                  again, stopped after eleven
                  passes (clock nets' rule)
56     dfse       clock nets at double spacing     cts       -87.6      -2,430   -3.9    --         --      202,398 (50%)
                  and default width
56     dfse       global route, no repair          groute    -55.8      -4,782   -34.6   0          --      --
56     dfse       detailed route, stopped at 60%   route     --         --       --      --         (12)    --
                  of its first pass
57     dfse       run 56's global routes routed    route     --         --       --      --         0       --
                  to the end (seven passes)
57     dfse       ECO round 1 on the extraction    eco       -60.2      -2,184   -65.1   --         --      --
                  (before repair)
57     dfse       ECO round 1 after swaps and      eco       +2.6       0        +5.0    --         (13)    --
                  repair, its routing stopped
57     dfse       flat timing at SS before the     flat      -85.9      -2,544   --      --         --      --
                  ECO (loops +22.2 ps at worst)
58     dfse_tile  rebuilt from an empty folder at  eco       +11.4      0        +5.1    --         0       11,431 (66%)
                  12 threads, repeats run 37
58     dfse       from synthesis, reset repair     cts       -154.7     -4,422   -20.0   --         --      202,360 (50%)
                  and trees padded at M6
58     dfse       global route, no repair          groute    -82.4      -759     -36.5   0          --      --
58     dfse       routed (seven passes)            route     --         --       --      --         0       --
58     dfse       ECO round 1 on the extraction    eco       -25.1      -202     -54.8   --         --      --
                  (before repair)
58     dfse       ECO round 1 after swaps and      eco       +4.0       0        +5.0    --         (14)    --
                  repair
58     dfse       flat timing at SS before the     flat      -37.7      -433     --      --         --      --
                  ECO (loops +25.4 ps at worst)
59     dfse       run 58's ECO, second round on    eco       -14.3      -28      -29.4   --         --      --
                  its extraction (before repair)
59     dfse       second round after swaps and     eco       +10.4      0        +5.0    --         (15)    --
                  repair
59     dfse       final, extracted                 final     -136.1     -609     -31.3   --         0       --
59     dfse       flat timing at SS and FF         flat      -136.1     -637     -31.3   --         --      --
                  (loops +25.4 ps at worst)
60     dfse       clock fix stage on run 59's      fix       +10.0      0        +10.0   --         (16)    --
                  ECO, estimate after repair
60     dfse       final, extracted                 final     -0.9       -0.9     -13.2   --         0       --
61     dfse       trim stage on run 60's clock     trim      +5.2       0        +5.3    --         (17)    --
                  fix database, estimate after
                  repair
61     dfse       final, extracted (18)            final     +2.6       0        -10.6   --         0       --
61     dfse       flat timing at SS and FF         flat      -26.8      -92      +1.7    --         --      --
                  (loops +25.4 ps at worst)
=====  =========  ===============================  ========  =========  =======  ======  =========  ======  =============

(1) Global placement of the top was stopped after 52 minutes without converging
(``dfse_place.rst``). The overflow is that of its first routability round.
(2) Movable cell area after the placer's timing-driven repair, without macros.
Run 6 is at commit 11a41a2. Its detailed placement and timing repair were not
finished.
(3) Legalization failed on 596 cells packed into the bank pin channels.
Run 8 reached -286 ps and -37,564 ps at the end of global placement.
Runs 9 and 10 are at commits 3826211 and 1762b98 (``dfse_place.rst``).
(4) Run 14 left 344 nets open at sign-off's LVS, so its database was not kept.
Runs 24 and 25 replace it (``dfse_tile_eco.rst``), at 4762eaf.
(5) On the repair's own estimate, before routing. Its detailed routing stood at
63 violations and was stopped (``dfse_route.rst``, third pass).
(6) At the end of the stage's first setup repair, 14 endpoints failing at the
feeder's clock gate enables, before its hold repair (991 buffers).
(7) The hold repair stopped at its buffer limit (RSZ-0060) after 14,174
buffers, at the banks' write data pins; setup at the end of the first setup
repair.
(8) As (7): 14,141 hold buffers, -56.6 ps left at a scan input of the banks'
write data registers; setup at the end of the first setup repair.
(9) Stopped after the tree and before any repair, on run 39's placement
(``dfse_route.rst``, eighth pass).
(10) On run 41's clock tree database, after the electrical repair and the
incremental route, before the setup repair.
(11) Trial: the ECO stage's swap and repair steps, each in its own session, on
run 49's global route database with its global route parasitics as SPEF in
place of the extraction, and no routing; figures are the repair step's own.

(12) 10,871 at 60% of the first pass, where run 54 counted 12,438
(``dfse_route.rst``, twelfth pass).
(13) The ECO round's routing stood at 3,012 after its first pass and at 883
at 80% of its second when it was stopped; the round's placed database is kept
as its checkpoint. The flat row is ``scripts/flat_timing.tcl`` at SS on the
routed netlist and the round's extraction (``dfse_route.rst``, thirteenth
pass).
(14) On the repair's estimate of the changed nets. The round's routing ended
with no violation in five passes; the second round's extraction read -14.3 ps
and -29.4 ps, and its repair had not ended when the session ended
(``dfse_route.rst``, fourteenth pass).
(15) On the repair's estimate of the changed nets; its routing ended with no
violation in five passes (``dfse_route.rst``, fifteenth pass).
(16) On the clock fix stage's estimate of the changed nets (wire load models);
its routing ended with no violation in five passes. Run 60 is at c1b72a3
(``dfse_route.rst``, sixteenth pass).
(17) On the trim stage's own extraction, the changed nets timed without
wire; its routing ended with no violation in four passes. Run 61 is at 6de6e8c
(``dfse_route.rst``, seventeenth pass).
(18) The final stage's own report, whose port budgets take a reference pin
picked before the extraction; the hold figure is ``sample_data`` into
``beat_data``, which the trim stage, timed as the sign-off times, read at
+2.5 ps or more.
Run 33 is the tile's build at 28ec0e9 (``dfse_tile_rebuild.rst``). Runs 34 to
36 are top trials on the tile's clock tree stage views, which are not built by
make: run 34 at c905584 to db20466, run 35 at 1dc384f with the empty-tap fix,
run 36 at bf2fa5d's script on the RTL of 28ec0e9 (``dfse_route.rst``, sixth
pass).
Run 37 is the tile's ECO stage again at fd52493, with the repair of clock pin
slews, and its final, views and GDS (``dfse_tile_rebuild.rst``). Run 38 is a
trial of the gate taps on run 36's placement and views; run 39 runs the top
from synthesis at 200303c's script without its G7 and G8 checks, on the tile's
views of run 33, copied outside make (``dfse_route.rst``, seventh pass).
In runs 36 and 38 to 41 the clock gates that joined an SRAM group had no
clock (4 in run 36, 21 in runs 39 to 41, run 38 not counted), so their flops were not
timed and those runs' figures leave out their paths (``dfse_route.rst``,
seventh pass). Runs 40 and 41 start from run 39's placement with the SRAM pins moved to the
roots of their groups' trees and padded at the pins, run 41 with the buffers
of those pins placed beside the macros (348b9ec), and run 42 with every gate
on a tree (702634c).
Run 43 is at 8806e6f's clock script, run 44 the top built by make at 8a7e9fe
(clock tree stage) with the tile's views of run 37, and run 45 at 8a7e9fe's global
route script on run 41's clock tree database (``dfse_route.rst``, eighth pass).
Run 46 is the top by make at 329eaa5 from run 44's placement, and run 47 a
trial at 7a1fbf3's clock script from the same placement, outside make.
Run 48 is the top by make at a5bd802 from the same placement, its detailed
routing stopped at 60% of its first pass; run 49 is 1401fc0's global route
stage on run 48's clock tree database, run at four threads outside make and
routed by make (the same routing at eight threads, in a trial script, gave the
same slacks); run
50 is a trial of the ECO stage at 1401fc0 (``dfse_route.rst``, ninth pass).
Run 49's DRC figure is the router's count at the end of its second pass.
Runs 51 to 53 are at 29529a4 (``dfse_tile_rebuild.rst``; ``dfse_route.rst``,
tenth pass); run 52 stopped at global route on pin access (DRT-0073) and its
change was not committed.
Run 54 is at 7535eb8 on a slower machine, the tile at eight threads and the
top at fourteen (``dfse_tile_rebuild.rst``; ``dfse_route.rst``, eleventh pass).
Run 55 is run 54's routing again at b4cd23f, and run 56 the top from run 54's
placement at ee250ca, both at fourteen threads (``dfse_route.rst``, twelfth
pass).
Run 57 is run 56's routing and ECO at afe9ee0, at fourteen threads
(``dfse_route.rst``, thirteenth pass); its repair figures are the ECO
session's estimate of the changed nets, and its ECO routing was stopped at
883 violations at 80% of its second pass.
Run 58 is the tile from an empty folder at twelve threads and the top from
synthesis at a9a4382, at ten threads to global route and fourteen after it
(``dfse_tile_rebuild.rst``; ``dfse_route.rst``, fourteenth pass).
Run 59 is run 58's top from its routed database, by make at fourteen threads:
the ECO stage at 70be9b8, its first round restored from run 58's checkpoint,
and the final stage, views and GDS at da77885 at twelve
(``dfse_route.rst``, fifteenth pass).
Runs 26 to 29 are at 1943699 (``dfse_route.rst``), run 30 at d612a20 on run 26's
placed top (``dfse_cts_spread.rst``), run 31 at e3223f5 from global placement
(``dfse_route.rst``, fourth pass), run 32 from run 30's global route with the
scripts of 75595db (``dfse_route.rst``, fifth pass).
Runs 11 to 14 are at ece052b to cfcc7d8 (``dfse_tile_stitch.rst``,
``dfse_tile_cts.rst``, ``dfse_tile_route.rst``), runs 15 to 17 at 6cc822c,
ea71ff9 and 56f84d8 (``dfse_cts.rst``), runs 18 and 19 at 5a46968 (``dfse_route.rst``), runs 20 to 23
at d265233 (``dfse_cts.rst``, ``dfse_route.rst``).

Runs of the engine alone and of the bench that decided the design:

=====================  =======  ==========================================================
Record                 Commit   Result
=====================  =======  ==========================================================
engine_trial           0f2f943  branch metric stage -271 ps, then +17 ps after the RTL fix
tile_first_synthesis   4fbe39b  76,643 cells a tile at E = 8, about three times the plan
workload_two_slots     e1e8fbb  full-rate throughput 47.2, then 56.5 symbols per cycle
mutants                b7d8766  tile 27 of 30 and 17 of 20, top 29 of 30 and 19 of 20
review_cases           b7d8766  four review cases, each test passing on 1762b98 and failing
                                on a faulty copy of the RTL file it targets
core_reset_pulse       dcb07e0  a one-edge pulse on rst_n and a status request held across
                                presetn, each test failing on 7c856ca and passing after the
                                reset repair
=====================  =======  ==========================================================

Records: the tile's outline (``dfse_tile_outline.rst``), its placement
(``dfse_tile_place.rst``), the top's floorplan (``dfse_floorplan.rst``) and
global placement (``dfse_place.rst``), and the checks that stop the flow
(``flow_checks.rst``).
