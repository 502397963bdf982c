Tile build at the 58% outline (runs 33 and 37)
==============================================

The tile was built from its committed stages on the outline of 185.76 x
92.88 um of core (``dfse_tile_outline.rst``), ECO stage included, with
``make THREADS=8 tile-views tile-gds`` at 28ec0e9. Nothing was run by hand.

Global routing stopped once, at the end of its incremental route after the
setup repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (18, 124) usage=65534 limit=2500

The same error had stopped the top in run 27 while the repair removed buffers,
and the top has run without buffer removal since. The global route stage now
skips buffer removal at both levels (28ec0e9), and the stage then ran through.
Only the stages from global routing on were run again, since the earlier ones
matched their inputs.

=================  =========  ========  =======  =========  ========  =========
Stage              Time       Memory    WNS, ps  TNS, ps    Hold, ps  Area, um2
=================  =========  ========  =======  =========  ========  =========
synthesis          266 s      1.6 GB    --       --         --        10,001
global placement   1,421 s    1.4 GB    --       --         --        --
placement          123 s      1.0 GB    +8.5     0          --        10,833
clock tree         1,134 s    2.5 GB    +1.1     0          +3.9      11,399
global route       3,096 s    3.6 GB    -13.8    -136       +4.6      11,424
detailed route     3,077 s    11.6 GB   -0.3     -0.3       -3.1      --
ECO                2,757 s    11.7 GB   +11.2    0          +5.1      11,431
final              280 s      3.3 GB    +11.2    0          +5.1      11,431
=================  =========  ========  =======  =========  ========  =========

Setup is at SS and hold at FF. From the detailed route on, the figures are the
flow's own, on its extraction of the routed database. Detailed routing ended
with no violation (896,328 vias). The ECO's first round made 8 threshold swaps
and placed 82 cells for hold and slew, which changed 161 nets, and routed them
with no violation. Its second round, on the first round's extraction, found
nothing to change and left detailed routing out. The final database holds
94,326 cells, 25.3% of them SLVT, at 66.3% utilization.

The views for the top (LEF, netlist, Liberty and SPEF at SS, TT and FF, each
written in a session of its own) and the GDS follow from the final database.
The sign-off run with --record on this database (``dfse_tile_signoff.log``) ends
in SIGNOFF FAIL on one item: 27 checks pass, with setup +11.2 ps at SS, hold
+5.1 ps at FF and a static drop of 0.39%, and the clocks check fails on one
clock pin, ``g_engine[1].u_engine.branch_metric[5]_reg/CLK``, at 74.9 ps of
slew at TT against 60 ps. The ECO stage repairs data nets only, so that pin
stays open on the pending list.

The ECO stage now also repairs clock pins (fd52493). A register clock pin over
50 ps of slew at SS, which keeps a margin under the specification's 60 ps at
TT, moves from a trunk net to the nearest leaf buffer of that trunk. Run 37
ran ``make THREADS=8 tile-views tile-gds`` again, and only the ECO stage and
those after it were redone::

    eco: clock pin g_engine[1].u_engine.branch_metric[5]_reg/CLK at 78.8 ps moved from
      clknet_2_1_0_g_engine\[1\].u_engine.front_clk to clknet_leaf_7_g_engine\[1\].u_engine.front_clk,
      4.9 um from its driver
    eco: 1 clock pins over 50 ps, 1 moved
    eco: 165 nets on changed cells, 0 still had wires, 0 without guides

The first round routed the 165 nets with no violation after four passes of the
router, and the second round found nothing. The stage took 4,260 s and 11.3 GB
and ended at +11.4 ps setup and +5.1 ps hold, with 94,327 cells, 25.3% of them
SLVT. On run 33's final database the next clock pin stood at 39.7 ps at SS.
The views were written again, each corner in a session of its own, and then
the GDS.

The sign-off run with --record on the database of run 37
(``dfse_tile_signoff.log``, 3,720 s and 9.0 GB on 8 threads) ends in SIGNOFF
PASS, with 28 checks passed and six not applicable:

====================  =====================================================
Check                 Worst figure
====================  =====================================================
slack                 setup +11.4 ps at SS, hold +5.1 ps at FF
clocks                clock pin slew 35.4 ps at TT (limit 60 ps), port
                      registers within 39.3 ps of their mean at SS
ir                    0.333% on VDD, 0.393% on VSS (share 1.0%)
drc, lvs, routing     pass
power                 34.65 mW
====================  =====================================================


Run 51: the tile from an empty build folder at 29529a4
------------------------------------------------------

The build folder was lost with the machine at the end of an earlier session,
and the tile was built again from synthesis with ``make THREADS=8 tile-gds
tile-views`` at 29529a4, whose common scripts (clock leaf and clock gate repair
in the ECO stage, the route stage's report step, the global route's level
setting) had changed since run 37. Nothing was run by hand. The whole build
took 68 minutes on this machine:

=================  =========  ========  =======  =========  ========  =========
Stage              Time       Memory    WNS, ps  TNS, ps    Hold, ps  Area, um2
=================  =========  ========  =======  =========  ========  =========
synthesis          89 s       1.6 GB    --       --         --        10,001
global placement   561 s      1.4 GB    --       --         --        --
placement          45 s       1.0 GB    +8.5     0          --        10,833
clock tree         317 s      2.5 GB    +1.1     0          +3.9      11,399
global route       775 s      3.7 GB    -13.8    -136       +4.6      11,424
detailed route     987 s      11.4 GB   --       --         --        --
ECO                967 s      11.4 GB   +11.4    0          +5.1      11,431
final              101 s      3.3 GB    +11.4    0          +5.1      11,431
=================  =========  ========  =======  =========  ========  =========

Every figure is that of runs 33 and 37: detailed routing ended with no
violation (896,328 vias), the ECO's first round made the same 8 threshold
swaps and moved the same clock pin
(``g_engine[1].u_engine.branch_metric[5]_reg/CLK``, 78.8 ps), and its second
round found nothing. The new clock repairs found nothing on the tile (no leaf
net with a clock pin over 50 ps, no clock gate whose enable fails). The final
database holds 94,327 cells, 25.3% of them SLVT.

The sign-off run with --record on this database (``dfse_tile_signoff.log``,
30 minutes on four cores, beside the top's stages) ends in SIGNOFF PASS, with
28 checks passed and six not applicable. Its recorded figures are those of
run 37, so ``signoff.csv`` did not change: setup +11.4 ps at SS, hold +5.1 ps
at FF, clock pin slew 35.4 ps at TT, port registers within 39.3 ps of their
mean at SS, static drop 0.333% on VDD and 0.393% on VSS, 34.65 mW.

Run 54: the tile again from an empty folder, on a slower machine
----------------------------------------------------------------

The build folder was lost again between sessions, and the tile was built from
synthesis with ``make THREADS=8 tile-gds tile-views`` at 7535eb8, whose tile
scripts are those of run 51. This machine's cores are slower, and the build
took 2 h 43 min:

=================  =========  ========  =======  =========  ========  =========
Stage              Time       Memory    WNS, ps  TNS, ps    Hold, ps  Area, um2
=================  =========  ========  =======  =========  ========  =========
synthesis          176 s      1.6 GB    --       --         --        10,001
global placement   880 s      1.4 GB    --       --         --        --
placement          90 s       1.0 GB    +8.5     0          --        10,833
clock tree         660 s      2.5 GB    +1.1     0          +3.9      11,399
global route       1,842 s    3.6 GB    -13.8    -136       +4.6      11,424
detailed route     2,320 s    11.6 GB   --       --         --        --
ECO                3,267 s    11.7 GB   +10.3    0          +5.0      11,429
final              155 s      3.3 GB    +10.3    0          +5.0      11,429
=================  =========  ========  =======  =========  ========  =========

Every stage up to global route repeated run 51 to the tenth of a ps. Detailed
routing, on the same global routes and at the same thread count, did not: its
passes ended at 16,606, 1,745, 1,248, 10, 1, 1 and 0 violations with 895,744
vias, against run 51's 16,594, 1,999, 1,325, 15, 3 and 0 with 896,328. The
router's result therefore depends on the machine as well as on the thread
count, and a tile built again elsewhere is a new tile that needs its own
sign-off. The ECO's first round made 3 threshold swaps (run 51: 8) and moved
the same clock pin (``g_engine[1].u_engine.branch_metric[5]_reg/CLK``, 81.5 ps
here), and its second round changed 6 nets. The final database holds 94,301
cells, 25.35% of them SLVT.

The sign-off run with --record on this database (``dfse_tile_signoff.log``,
about 60 minutes on four cores beside the top's stages) ends in SIGNOFF PASS,
with 28 checks passed and six not applicable, and ``signoff.csv`` now holds
its figures: setup +10.3 ps at SS, hold +5.0 ps at FF, clock pin slew 35.1 ps
at TT, port registers within 38.7 ps of their mean at SS, static drop 0.33% on
VDD and 0.39% on VSS, 34.65 mW. On the same database the own scan shift passes
(4 chains, 6,686 scan flops, 1,736 shift cycles) and the level figures pass
(SLVT 25.35%, 58.0% at start, 66.2% placed, 5,820 of 6,686 flops behind a
gate, insertion 306.6 to 415.8 ps at SS).

Run 58: the tile again from an empty folder, and its sign-off at a9a4382
------------------------------------------------------------------------

The build folder was lost once more, and the tile was built from synthesis
with ``make THREADS=12 tile-views tile-gds`` on the tile scripts of run 51,
which no later commit has changed. This machine is of the kind of runs 33 to
53, and the build took 66 minutes:

=================  =========  ========  =======  =========  ========  =========
Stage              Time       Memory    WNS, ps  TNS, ps    Hold, ps  Area, um2
=================  =========  ========  =======  =========  ========  =========
synthesis          101 s      1.6 GB    --       --         --        10,001
global placement   497 s      1.4 GB    --       --         --        --
placement          51 s       1.0 GB    +8.5     0          --        10,833
clock tree         346 s      2.5 GB    +1.1     0          +3.9      11,399
global route       763 s      3.7 GB    -13.8    -136       +4.6      11,424
detailed route     781 s      12.1 GB   --       --         --        --
ECO                986 s      12.3 GB   +11.4    0          +5.1      11,431
final              122 s      3.3 GB    +11.4    0          +5.1      11,431
=================  =========  ========  =======  =========  ========  =========

Detailed routing repeated run 51's passes (16,594, 1,999, 1,325, 15, 3, 3 and
0 violations, 896,328 vias), and the ECO stage repeated run 37's: 8 threshold
swaps, the clock pin of ``g_engine[1].u_engine.branch_metric[5]_reg`` moved to
a leaf at 78.8 ps, 165 nets routed again, and a second round that changed
nothing. The database is therefore run 37's once more, at 94,327 cells and
25.3% SLVT, on a faster machine at another thread count.

The sign-off run with --record at a9a4382 (``dfse_tile_signoff.log``, 27
minutes on six cores beside the top's global route) ends in SIGNOFF PASS with
28 checks passed and six not applicable. Its bench and mutants ran on that
commit's bench, which adds ``reset_pulse`` and the third stream of
``apb_reset``, through the top's RTL with the reset repair:

====================  =====================================================
Check                 Worst figure
====================  =====================================================
slack                 setup +11.4 ps at SS, hold +5.1 ps at FF
clocks                clock pin slew 35.4 ps at TT (limit 60 ps), port
                      registers within 39.3 ps of their mean at SS
ir                    0.333% on VDD, 0.393% on VSS (share 1.0%)
power                 34.71 mW
drc, lvs, routing     pass
====================  =====================================================

The own checks on the same database, as ``make signoff`` runs them:

===============================  ==============================================
Check                            Result
===============================  ==============================================
``scan_shift.py``                PASS, 4 chains, 6,686 scan flops, 1,736 shift
                                 cycles
``four_state.py``, RTL           PASS, 1,565 read requests, 196 decision words,
                                 no unknown
``four_state.py``, ``final.v``   PASS, same counts
``level_report.tcl``             PASS, SLVT 25.35%, 58.0% at start, 66.3%
                                 placed, 5,820 of 6,686 flops behind a gate,
                                 insertion 306.8 to 417.9 ps at SS
===============================  ==============================================
