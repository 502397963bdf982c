Own checks
==========

The sign-off command does not trace scan chains, simulate four-state reset
behaviour, time the top flat through its tiles, count SLVT cells or hold the
top's hand-off views to its layout. Six scripts in scripts/ cover these. Each
prints one line per item, ends with a line that starts with ``PASS`` or
``FAIL`` and exits non-zero on a failure. A missing input, a tool that is not
installed, a crash or a time-out is a failure.

====================  =========================================  ==============================
Script                Checks                                     Input
====================  =========================================  ==============================
``scan_shift.py``     every chain shifts a random pattern from   stitched netlist of a level,
                      its ``scan_in`` to its ``scan_out`` after  with the tile's netlist at
                      exactly its length, inverted by its        the top
                      parity; every scan flop is on one chain
``four_state.py``     no control output is unknown after both    RTL with the simulation
                      resets, after each reset alone in          models in sim/, or a netlist
                      mid-traffic, and in every transfer
``level_report.tcl``  SLVT share of cells against the            OpenROAD database
                      specification's 28% cap, utilization,
                      clock insertion delay and skew at SS
``flat_timing.tcl``   WNS and TNS of the top timed flat (setup   both final netlists and
                      at SS, hold at FF), and the loop slack of  SPEFs, one corner a session
                      each of the 64 engines
``check_models.tcl``  the top's Liberty model of one corner      the top's views of one corner
                      against the routed top's own timing at     and the tile's model, one
                      its ports: setup, hold and                 corner a session
                      clock-to-output of every port
``check_lef.py``      the top's abstract: pin edges, bit order   the top's LEF and netlist
                      and layers, supply pins on M9, no          views
                      obstruction over a pin
====================  =========================================  ==============================

Use
---

::

    scripts/scan_shift.py dfse_tile build/dfse_tile/final.v --chains build/dfse_tile/scan_chains.txt
    scripts/scan_shift.py dfse build/dfse/final.v --block build/dfse_tile/final.v --chains build/dfse/scan_chains.txt
    scripts/four_state.py dfse_tile
    scripts/four_state.py dfse
    scripts/four_state.py dfse_tile --netlist build/dfse_tile/final.v --out build/scripts/four_state_tile_netlist
    scripts/four_state.py dfse --netlist build/dfse/final.v --block build/dfse_tile/final.v \
        --out build/scripts/four_state_top_netlist
    LEVEL=dfse_tile DATABASE=build/dfse_tile/final.odb SPEF=build/dfse_tile/final.spef \
        openroad -exit scripts/level_report.tcl
    CORNER=SS sta -exit scripts/flat_timing.tcl
    CORNER=FF sta -exit scripts/flat_timing.tcl
    CORNER=SS sta -exit scripts/check_models.tcl
    CORNER=FF sta -exit scripts/check_models.tcl
    scripts/check_lef.py build/dfse/views/dfse.lef --netlist build/dfse/views/dfse.v

The simulations run on one thread and the Tcl scripts on two (``THREADS``).
The simulations write their benches, cell models and logs under
build/scripts/, and the flat timing its reports under build/scripts/flat_timing.
The flat timing reads ``TOP_NETLIST``, ``TILE_NETLIST``, ``TOP_SPEF``,
``TILE_SPEF`` and ``SDC`` from the environment, by default the flow's final
netlists and SPEFs and the top's functional constraints as its views resolve
them (build/dfse/views/dfse_func.sdc), so that the port budgets stand at a
register of the top's own mean clock arrival, as in the top's sign-off. The
same constraints read from constraints/ in the flat session would place them
at the mean over the tiles' registers as well. The level figures read
``SDC`` (by default the level's functional constraints) and ``SPEF``. The
model check reads ``MODEL``, ``NETLIST``, ``SPEF`` and ``TILE_MODEL``, by
default the views of its corner under build/dfse/views and
build/dfse_tile/views, and ``SDC``.

Scan shift
----------

The script reads the stitched netlist and follows each chain from its scan
input port. From a net it searches through buffers and inverters for the next
stage, which is the SI pin of a scan flop, the ``scan_in`` pin of a hardened
block (whose own netlist is then followed from that port) or a ``scan_out``
port. A net that reaches two stages is a fork, and a net that reaches none
breaks the chain. Inverters and the QN output of every ASAP7 scan flop set the
chain's parity. Every scan flop of the level and of each block copy must be on
exactly one chain, and no plain flop may remain. Where the flow writes a chain
list, each chain's length and parity must equal the traced ones.

The netlist is then simulated in Icarus Verilog with cell models that Yosys
writes from the kit's Liberty at run time, and the project's models of the
clock gate and the SRAMs. Verilator compiled the tile in under five minutes,
but at the top it had not finished elaborating the eight tile copies after 25
minutes at 7 GB, while Icarus compiles the top in about three minutes.
``clk`` and ``pclk`` run from one 100 MHz clock, ``scan_en`` and ``test_mode``
are 1, both resets are released and every other input is 0. A random pattern of
the longest chain's length plus 64 cycles is shifted into all chains at once,
and ``scan_out`` is recorded before each rising edge. Each chain's bit changes
in about one cycle of eight, which cuts the run time to a third of a fully
random pattern, and a wrong length or parity still shows at every change. Each
chain must return its pattern after exactly its traced length, inverted by its
parity, and an unknown bit matches nothing. For a chain that does not, the
delay that would fit is reported.

Four-state reset
----------------

Icarus Verilog runs the RTL of the level, as its design file lists it, with the
overwriting SRAM models and the clock gate model of sim/. The benches are
tests/four_state/. Every input that is not qualified is driven unknown:
``sample_data`` while ``sample_valid`` is low, the APB address, write data and
direction outside a transfer, every tile input behind its valid, and
``scan_in``. Checking starts when the later of the two resets is released.

==========  ==================================================================
Level       Outputs that must be known
==========  ==================================================================
dfse        ``decision_valid`` every ``clk`` cycle, ``decision_data`` while
            valid, ``apb_pready`` and ``apb_pslverr`` every ``pclk`` cycle,
            ``apb_prdata`` in each completing read
dfse_tile   ``rd_valid``, ``wr_valid``, ``status_sample_busy`` and
            ``status_coef_busy`` every cycle, ``rd_bank`` and ``rd_addr``
            with ``rd_valid``, ``wr_odd``, ``wr_addr``, ``wr_data`` and
            ``wr_last`` with ``wr_valid``
==========  ==================================================================

The top bench configures the coefficients of the project's stream case over
APB, commits, streams 96 beats (five valid, one idle) and reads every register
and one unmapped address. It then asserts ``rst_n`` alone during a stream,
commits again, and asserts ``presetn`` alone during a stream. The tile bench
loads coefficient slot 0, dispatches one block to each engine, serves every
read in the next cycle with random samples, frees each decision slot 12 cycles
after the block's last word, and repeats the dispatches across a ``rst_n``
pulse. A run with fewer than 16 decision beats at the top, or fewer than 128
decision words in the tile, fails as well, so that a stalled design cannot pass
by never asserting a valid.

The RTL is the default. In RTL an unknown condition of an ``if`` takes the
else branch, so an unknown can be hidden that a gate-level simulation would
show. With ``--netlist`` (and ``--block`` for the tile's netlist at the top) the
same bench runs on a gate-level netlist with the cell models of the scan shift
simulation. The top's netlist with its eight tiles takes about 16 minutes.

Level figures
-------------

Cells are counted as the sign-off counts placed cells: every instance but
macros, fill, decap and taps. A cell is SLVT when its master ends in
``_ASAP7_75t_SL``. Utilization is the area of those cells and the taps over
the core less the macros inside it, and every counted cell must be placed.
Once a clock tree is built (a register or clock gate is clocked through a
buffer or inverter), each clock's insertion delay (least and greatest latency
at a register clock pin) and skew are read at SS with propagated clocks, from a
SPEF if one is named and else from the placement estimate. Before the tree the
clock line says that nothing was measured.

Flat timing
-----------

OpenSTA reads the kit's Liberty of one corner, the SRAMs' typical Liberty, the
tile's final netlist and the top's, and links them into one design. It reads
the top's SPEF and then the tile's SPEF once for each of the eight copies under
its instance path (``g_tile[0].u_tile`` to ``g_tile[7].u_tile``). The top's
functional constraints follow, with propagated clocks. At SS it reports setup
WNS and TNS, and for every engine the worst path from its state metric
registers (``g_engine[e].u_engine.state_metric[*]_reg``) back to the same
registers, which is the add-compare-select recursion. It fails on fewer than 64
such rows or on any negative slack. At FF it reports hold WNS and TNS. Every
driver must carry parasitics. The rows are written to ``engine_loops.txt`` and
the worst loop's path to ``engine_loop_worst.rpt``.

The top's constraints place the port budgets at the mean clock arrival of the
registers. Timed flat, that mean includes the tiles' registers, so the slack of
port paths can differ from the top's own sign-off, which sees the tiles through
their Liberty views. Paths inside the tiles, the engine loops among them, do
not depend on it.

Hand-off models
---------------

The model of one corner is instantiated alone under a wrapper with the top's
ports and a 5 fF load on every output, and the largest setup, hold and
clock-to-output arc of each port is read from the timing graph. The routed top
is then timed as its sign-off times it, through the tiles' own models, from
the netlist and SPEF views of that corner and the functional constraints, with
the clock ports' driving cells left off as in the views. Each port budget is
replaced by a zero delay at the clock that the port meets, and the figures
follow write_timing_model's definitions: setup is the data delay less the
clock insertion at the capturing register plus its setup time, hold is the
reverse, and clock-to-output is the arrival at the port.

The model carries no derate, because write_timing_model sets it aside, while
the routed figures carry 5%. Each routed figure has the derate's share taken
off (5/105 of each late delay and 5/95 of each early one) and must then equal
the model within 1 ps. A clock-to-output may in addition exceed the model by
the delay of the wire from its last driver to the port, because the model's
table grows with the load through the driver's resistance only. A port with a
figure on one side must have one on the other, at the same clock, and sample
setup and hold, decision clock-to-output and APB setup, hold and
clock-to-output must exist. The script prints the worst figure of each group
and check, lists up to 20 faulty ports, and fails on any fault.

Abstract
--------

The flow writes the top's abstract with write_abstract_lef, whose obstructions
cover every occupied layer over the whole block, the M9 supply pins and the
edge pins included. It then replaces them with one cover of the die on each of
M1 to M8, with a pocket of one pitch around every signal pin, and leaves M9,
which holds only the supply pins, unobstructed. The check reads the LEF as
text. Every port of the netlist view must have a pin and there may be no other
signal pin. Samples and decisions must lie on the north edge and every other
pin on the west edge, samples on M5, decisions on M7 and no pin above M7, and
both buses must run west to east in bit order. VDD and VSS must be power and
ground pins on M9 alone, and no obstruction may overlap a pin on its layer.

Results
-------

The tile was routed late in these runs (final stage of 10:15, flow at
ece052b), and the top was not placed in this build. The scan shift, four-state
and level figures ran on the tile at each stage that existed, and the top's
scan shift and four-state runs on its synthesized netlist. The flat timing ran
only as a trial, on the synthesized netlists without parasitics and then with
the routed tile's, and its verdict there is a failure by design.

======================  ======================================  =========================================  =======
Check                   Input                                   Result                                     Commit
======================  ======================================  =========================================  =======
scan_shift dfse_tile    clock-tree netlist (``cts.odb``,        PASS: 4 chains of 1,671 and 1,672 flops,   bf98f51
                        flow at 8deb0f4) with its chain list    6,686 scan flops, parities as listed,
                                                                114 s
scan_shift dfse_tile    routed ``final.v`` with its chain list  PASS, same chains, 141 s                   02c95c8
scan_shift dfse         synthesized top and tile netlists with  PASS: 35 chains, 59,317 scan flops (the    bf98f51
                        trial chains (below)                    top's 5,829 and 6,686 in each tile), 45
                                                                min
four_state dfse_tile    RTL                                     PASS: 1,565 read requests, 196 decision    645c6d3
                                                                words, no unknown, 3 s
four_state dfse_tile    synthesized netlist                     PASS, same counts, 4 min                   fe94340
four_state dfse_tile    clock-tree netlist, ``scan_in``         PASS, same counts, 5 min                   fe94340
                        unknown
four_state dfse_tile    routed ``final.v``, ``scan_in``         PASS, same counts, 5 min                   02c95c8
                        unknown
four_state dfse         RTL at HEAD (feeder of 1762b98)         FAIL: Icarus cannot elaborate              645c6d3
                                                                ``dfse_feeder.sv`` line 119
four_state dfse         RTL of 3826211                          PASS: 184 decision beats, 40 reads, no     645c6d3
                                                                unknown, 25 s
four_state dfse         RTL at HEAD (feeder of 6cc822c)         PASS, same counts, 25 s                    db8415b
four_state dfse         synthesized top (RTL of 3826211) with   PASS, same counts, 16 min                  c69eac5
                        the synthesized tile, ``scan_in``
                        unknown
level_report dfse_tile  ``place.odb``                           PASS: SLVT 25.16% of 93,564 cells,         e350041
                                                                utilization 70.2%, no clock tree
level_report dfse_tile  ``cts.odb``                             PASS: SLVT 25.47% of 92,758 cells,         2f8295b
                                                                utilization 71.9%, ``clk`` insertion
                                                                306.8 to 453.6 ps, skew 146.8 ps
level_report dfse_tile  ``final.odb`` with ``final.spef``       PASS: SLVT 26.58% of 93,562 cells,         02c95c8
                                                                utilization 72.4%, ``clk`` insertion
                                                                301.9 to 430.5 ps, skew 128.6 ps
flat_timing SS          synthesized netlists, no parasitics     64 loops, +67.9 to +114.2 ps; FAIL         2f8295b
                                                                (no parasitics)
flat_timing FF          synthesized netlists, no parasitics     FAIL (no parasitics, no clock tree)        2f8295b
flat_timing SS          synthesized top, routed tile with its   64 loops, +17.0 to +106.9 ps, 8 under      81b8a80
                        SPEF under each copy, top without       +30 ps; FAIL (no top parasitics); 16
                        parasitics                              min, 18.8 GB
flat_timing SS          routed top of run 22 with its SPEF,     64 loops, +17.0 to +106.9 ps, worst in     b4dfdaf
                        routed tile (before its ECO) with its   g_tile[6] engine 3; setup WNS -234.5 ps,
                        SPEF under each copy                    TNS -32.3 ns; FAIL (setup, 2,362 drivers
                                                                partly without parasitics), 12 min
scan_shift dfse         routed top of run 22, trace only        35 chains, 60,688 of 60,688 scan flops,    b4dfdaf
                                                                the simulation not run
flat_timing SS          the same, SPEFs read whole              64 loops, +17.0 to +106.9 ps; setup WNS    55c0343
                                                                -196.9 ps, TNS -16.6 ns; no driver partly
                                                                without parasitics; FAIL (setup), 12 min,
                                                                16.0 GB
scan_shift dfse         routed top of run 28                    PASS: 35 chains, 60,688 of 60,688 scan     1943699
                                                                flops, every chain shifts; 87 min,
                                                                9.9 GB
flat_timing SS          routed top of run 28 with its SPEF,     64 loops, +17.3 to +109.5 ps, worst in     1943699
                        the routed tile after its ECO with its  g_tile[2] engine 3 (runs/
                        SPEF under each copy                    dfse_engine_loops.txt); setup WNS -50.5
                                                                ps at sample_valid into beat_data, TNS
                                                                -3.2 ns; FAIL (setup), 14 min, 16.6 GB
flat_timing FF          the same                                hold WNS -94.5 ps at the banks' write
                                                                data (tile 4), TNS -28.0 ns; FAIL
                                                                (hold), 10 min, 16.1 GB
level_report dfse       ``final.odb`` of run 28 with its SPEF   PASS: SLVT 3.49% of 55,286 cells,          1943699
                                                                utilization 4.1% outside the macros,
                                                                ``clk`` insertion 666.3 to 997.1 ps,
                                                                skew 330.8 ps over all registers;
                                                                ``pclk`` 101.7 to 125.9 ps
level_report dfse_tile  ``final.odb`` after the ECO with its    PASS: SLVT 26.95% of 93,686 cells,         aff3f66
                        SPEF                                    utilization 72.4%, ``clk`` insertion
                                                                296.8 to 425.8 ps, skew 129.0 ps
======================  ======================================  =========================================  =======

The top was not placed or stitched in this build, so the top's scan shift ran
on trial netlists: the top's synthesized netlist with its flops swapped for
scan flops and joined into chains 32 to 34 in file order, and the tile's
floorplan netlist joined into its four chains in file order. The same tile
netlist passed alone before the flow's stitching existed. The run shows that
the chains are followed through each tile copy and that the top with its eight
tiles simulates in Icarus (3 minutes to compile, 2,007 cycles in 41 minutes,
4.2 GB).

The tile's figures at placement agree with its placement record (93,564 cells,
25.2% SLVT), which counts cells the same way. On the clock-tree database the
level figures read 255.8 ps from ``report_clock_skew -setup`` against 260.7 ps
in the clock tree stage's own log, because this script estimates the clock
wires with the platform's layer values and the flow with M5 for clock nets.

The four-state simulation of the top's RTL failed at 1762b98 because Icarus
rejected the indexed part select ``sample_busy[t][2 * target_engine +: 2]`` in
a loop of ``dfse_feeder.sv``. The feeder of 6cc822c picks the slots in a
generate loop instead, and the top's RTL passes again.

With the routed tile's parasitics the worst loop is engine 3 of
``g_tile[0].u_tile``, from ``state_metric[9]_reg`` to ``state_metric[10]_reg``
through the add, the modulo compare and the select, 20 cells after the flop. The
top in that trial is its synthesized netlist, whose ``clk`` has no tree and
reaches the tiles about 7.4 ns late with a slow edge, so the figures are an
indication only.

The first such run was killed for memory at 21.5 GB after setup WNS, before
the loops were timed. The script now reduces each SPEF network as it is read,
and the rerun peaked at 18.8 GB. A flat run of the routed top, which adds the
top's own SPEF, will need at least that much of the machine's 48 GB.

Results at the tile's 58% outline
---------------------------------

The level figures now also report the starting utilization, the synthesized
netlist's cells (``NETLIST``, by default the level's ``synth.v``) over the
core outside the macros, against the specification's 58% for the tile within
one point and its 445,000 um2 for the top's die, and the share of flops whose
clock comes through a clock gate. These ran on the tile of run 33
(``dfse_tile_rebuild.rst``) at 28ec0e9 with the scripts of 31b3ec0.

==========================  ====================================  ==============================================
Check                       Input                                 Result
==========================  ====================================  ==============================================
level_report dfse_tile      ``pdn.odb``                           start_utilization 58.0%, gated_flops 5,820 of
                                                                  6,686 (87.0%); the other items fail there,
                                                                  since nothing is placed
level_report dfse_tile      ``final.odb`` with ``final.spef``     PASS: SLVT 25.35% of 94,326 cells, utilization
                                                                  66.3%, starting utilization 58.0% (die 187.92
                                                                  x 95.04 um, 17,860 um2, 1.98:1), 5,820 of
                                                                  6,686 flops behind a gate, ``clk`` insertion
                                                                  306.8 to 417.9 ps, skew 111.0 ps
scan_shift dfse_tile        ``final.v`` with its chain list       PASS: 4 chains, 6,686 scan flops, every chain
                                                                  shifts, 325 s
four_state dfse_tile        ``final.v``, ``scan_in`` unknown      PASS: 1,565 read requests, 196 decision words,
                                                                  no unknown
==========================  ====================================  ==============================================

The same checks ran again on the tile of run 37, whose ECO stage moved one
clock pin to a leaf, at 9f1d74e::

    pass  slvt_share         25.35% (23909 SLVT of 94327 cells, cap 28%)
    pass  utilization        66.3% (11375 um2 of cells and 55 um2 of taps in 17253 um2 of core ...)
    pass  start_utilization  58.0% (10001 um2 of 85446 synthesized cells in 17253 um2 of core outside macros)
    pass  gated_flops        5820 of 6686 flops (87.0%) behind a clock gate
    pass  clock/clk          insertion delay 306.8 to 417.9 ps, skew 111.0 ps over all registers
    PASS scan_shift dfse_tile: 4 chains, 6686 scan flops, every chain shifts
    four-state: 1565 read requests and 196 decision words checked, 0 unknown
    PASS four_state dfse_tile (RTL from rtl/)
    four-state: 1565 read requests and 196 decision words checked, 0 unknown
    PASS four_state dfse_tile (netlist build/dfse_tile/final.v)

The first four-state run is on the RTL and the second on the routed netlist
of run 37 with ``--netlist``. ``make signoff`` now makes both at each level.

The top's own checks did not run on this build, because no top was routed on
the new outline. The top's synthesized netlist with its clock gates has 7,200
flops on its three chains (3,440, 3,440 and 320 at the stitch stage of run 36).

The top's final database (run 59)
---------------------------------

On run 59's final top (da77885, ``dfse_route.rst``, fifteenth pass), with the
tile of run 58, each command as ``make signoff`` runs it:

======================  ==============================================  ===============================
Check                   Result                                          Time, peak
======================  ==============================================  ===============================
check_lef dfse          PASS, 8 checks on ``views/dfse.lef``            1 s
check_models SS, FF     PASS at both corners                            104 s and 108 s
level_report dfse       PASS: SLVT 2.62%, 6,620 of 7,202 flops behind   152 s, 10.3 GB
                        a gate, ``clk`` 767.3 to 1,086.8 ps at SS
four_state dfse         PASS on ``final.v`` with the tile's: 184        709 s, 9.9 GB
(netlists)              decision beats, 40 register reads, 0 unknown
scan_shift dfse         PASS: 35 chains, 60,690 scan flops, every       4,191 s, 9.9 GB
                        chain shifts
flat_timing SS          FAIL: setup WNS -136.1 ps, TNS -636.9 ps; 64    406 s, 17.7 GB
                        engine loops, worst +25.4 ps
flat_timing FF          FAIL: hold WNS -31.3 ps, TNS -319.4 ps          358 s, 17.5 GB
======================  ==============================================  ===============================

The flat timing read a copy of ``views/dfse_func.sdc`` made from the same
database (``runs/dfse_flat_loops_run59.txt``, ``runs/dfse_flat_timing_run59.txt``).

The top's final database (run 60)
---------------------------------

On run 60's final top (c1b72a3, ``dfse_route.rst``, sixteenth pass), with the
tile of run 58, each command as ``make signoff`` runs it (the flat timing at
seven threads a corner, both corners side by side):

======================  ==============================================  ===============================
Check                   Result                                          Time, peak
======================  ==============================================  ===============================
check_lef dfse          PASS, 8 checks on ``views/dfse.lef``            1 s
check_models SS, FF     PASS at both corners                            122 s and 130 s
level_report dfse       PASS: SLVT 2.60% (1,559 of 60,000 cells),       182 s, 10.3 GB
                        6,620 of 7,202 flops behind a gate, ``clk``
                        767.3 to 1,087.0 ps at SS
four_state dfse         PASS on ``final.v`` with the tile's: 184        912 s, 10.0 GB
(netlists)              decision beats, 40 register reads, 0 unknown
scan_shift dfse         not run on run 60 (about 70 minutes alone); it
                        passed on run 59, whose chains the clock fix
                        stage does not restitch
flat_timing SS          FAIL: setup WNS -26.8 ps, TNS -93.0 ps; 64      448 s, 17.8 GB
                        engine loops, worst +25.4 ps
flat_timing FF          FAIL: hold WNS -2.8 ps, TNS -6.3 ps             330 s, 17.5 GB
======================  ==============================================  ===============================

The flat timing's setup misses are the bank reads into engine 0 of the southern
tiles (``g_tile[6]`` -26.8 ps, ``g_tile[2]`` -9.5 ps, ``g_tile[0]`` -8.5 ps):
the clock fix stage moved those tiles' clock drivers to their pins, so their
clocks come earlier and with less slew than on run 59, which the top's own
timing, reading the tiles by their models, does not show
(``runs/dfse_flat_loops_run60.txt``, ``runs/dfse_flat_timing_run60.txt``).

The top's final database (run 61)
---------------------------------

On run 61's final top (6de6e8c, ``dfse_route.rst``, seventeenth pass), with the
tile of run 58, each command as ``make signoff`` runs it (the check of the
views and the level figures side by side, then the flat timing at seven
threads a corner, both corners side by side, before the sign-off run):

======================  ==============================================  ===============================
Check                   Result                                          Time, peak
======================  ==============================================  ===============================
check_lef dfse          PASS, 8 checks on ``views/dfse.lef``            1 s
check_models SS, FF     PASS at both corners                            124 s and 124 s
level_report dfse       PASS: SLVT 2.60% (1,559 of 60,025 cells),       185 s, 10.3 GB
                        6,620 of 7,202 flops behind a gate, ``clk``
                        767.1 to 1,086.9 ps at SS
four_state dfse         PASS on ``final.v`` with the tile's: 184        850 s, 10.0 GB
(netlists)              decision beats, 40 register reads, 0 unknown
                        (run after the sign-off run)
scan_shift dfse         not run on run 61 (about 70 minutes alone, and
                        the sign-off run needs the machine's memory to
                        itself); it passed on run 59. The trim stage
                        adds 25 hold buffers, on scan hops among
                        others, which no simulation has run on
flat_timing SS          FAIL: setup WNS -26.8 ps, TNS -91.5 ps; 64      447 s, 17.7 GB
                        engine loops, worst +25.4 ps
flat_timing FF          PASS: hold WNS +1.7 ps, TNS 0.0 ps              333 s, 17.5 GB
======================  ==============================================  ===============================

The flat timing's setup misses are the same bank reads into engine 0 of the
southern tiles as on run 60 (``g_tile[6]`` -26.8 ps, ``g_tile[2]`` -8.8 ps,
``g_tile[0]`` -8.6 ps), which the trim stage does not touch. On the worst path
the stage from the top's last buffer (``place36040``, BUFx3) over the net to
the tile's pin ``rd_data[16]`` and through the tile's first cell behind it
(``hold21281``, BUFx2) takes 187.8 ps. The tile's views give each input pin
one setup and one hold value (``setup_rising`` and ``hold_rising`` as
scalars), taken at the tile's own port drive, so the top's timing by the
views cannot see the slower first stage that a long net's slew gives inside
the tile; the flat timing does (``runs/dfse_flat_loops_run61.txt``,
``runs/dfse_flat_timing_run61.txt``). That the slew at those pins is what
separates the two is read from the path and the views, and was not measured
on its own.

Hand-off views on a trial top
-----------------------------

No top is routed on the current outline, so the views' scripts and both checks
ran on a copy of the trial top of run 34 at its clock tree stage (placed, clock
tree built, not routed), with the tile's views built by make from the tile of
run 33. ``make top-views`` stops on that database at extraction
(``RCX-0107 Nothing is extracted out of 69434 nets``), as it must on an
unrouted top. For the trial, views.tcl ran unchanged under a scratch wrapper
that writes the SPEF from the placement estimate in place of extraction, and
the SDC views ran as the flow runs them. Each corner took about 95 s and 1 GB,
each mode's constraints about 110 s, and each model check about 3.5 minutes on
four threads (6.5 on two).

==========================  ==============================================================
Check                       Result (commit 5b40565)
==========================  ==============================================================
check_lef dfse              PASS: 735 signal pins for the netlist's 735 ports, samples on
                            M5 and decisions on M7 on the north edge in bit order, the
                            rest on M4 on the west edge, VDD and VSS with 38 straps each
                            on M9, obstructions on M1 to M8 in 746 rectangles
check_models SS             PASS, table below
check_models FF             PASS: every group within 0.3 ps, sample setup -401.4 ps and
                            hold 658.9 ps in the model, 37.9 and 40.9 ps of derate in the
                            routed figures
==========================  ==============================================================

::

    group     check            clock      ports  model_ps  routed_ps  no_derate  diff_ps  tol_ps  result
    sample    setup            clk          449    -573.0     -519.3     -573.0      0.0     1.0  pass
    sample    hold             clk          449     900.6      961.7      900.6      0.0     1.0  pass
    decision  clock_to_output  clk          129    1557.0     1635.2     1557.3      0.3     1.6  pass
    apb       setup            pclk          29     481.8      524.7      481.8      0.0     1.0  pass
    apb       hold             pclk          29     135.6      149.8      135.6      0.0     1.0  pass
    apb       clock_to_output  pclk          18     451.2      474.0      451.4      0.3     1.6  pass
    scan      setup            pclk,clk       3     -54.6      -40.2      -54.6      0.0     1.0  pass
    scan      hold             pclk,clk       3     852.7      923.0      852.7      0.0     1.0  pass
    scan      clock_to_output  pclk,clk       3    1532.4     1609.2     1532.5      0.2     1.4  pass
    reset     setup            clk,pclk       2    -112.0      -99.6     -112.0      0.0     1.0  pass

The figures of an unrouted top with estimated wires say nothing about the
design, only that model and layout agree. Two things they show hold for the
routed top as well. The model carries no derate, so at the ports it is
optimistic against the sign-off's timing by 5% of the clock insertion and the
path together, here 53.6 ps of sample setup and 61.1 ps of sample hold at SS.
The level above must add that margin or derate the model itself. The model's
clock-to-output also leaves out the last wire's resistance times the load,
which reached 9.3 ps on ``decision_data[120]`` (a 31.9 ps wire to the pin in
the placement estimate). Output flops under their pins keep that term small.

The model's clock pins carry the insertion as clock tree paths, for the rising
edge ``clk`` 700.7 to 1,333.9 ps and ``pclk`` 187.9 to 258.1 ps at SS on the
trial.

Seen to fail
------------

Each script was run once on an input made bad on purpose, and each failed.

=================  ==============================================  =============================================
Script             Bad input                                       Output
=================  ==============================================  =============================================
scan_shift         clock-tree tile netlist with the SI of          ``chain 2 is broken after 524 flops: chain
                   ``g_engine[1].u_engine.position_count[3]_reg``  forks at net _070965_``, 1,147 flops on no
                   moved to the scan input of the flop before it   chain, and ``chain 2 (broken) shifts with a
                   (``tests/faults/scan_reconnect.py``)            delay of 1670, inversion 0``
scan_shift         the same flop with SE tied low                  ``chain 2 (traced 1671 flops, inversion 1)
                   (``scan_reconnect.py --pin SE``)                shifts with no fixed delay``; the trace alone
                                                                   passes
four_state         ``tests/faults/four_state_drain_reset.patch``:  3,233 unknown ``decision_valid`` samples,
                   the drain's count of closed blocks without its  the first at 1,724 ns, once the first block
                   reset (top RTL of 3826211)                      closes
four_state         the tile's round-robin arbiters without the     3,647 unknown samples of ``rd_valid`` and
                   reset of their last grant (tile RTL,            the other outputs from 64 ns, no read
                   ``four_state_arbiter_reset.patch``)             request and no decision word completed
level_report       ``place.odb`` with LVT cells swapped to SLVT    ``FAIL  slvt_share  30.00% (28070 SLVT of
                   (``tests/faults/slvt_over_cap.tcl``)            93564 cells, cap 28%)``
flat_timing        the top's SDC with a 900 ps ``clk`` period, on  ``64 engine loops, worst -32.1 ps``, ``24
                   the synthesized netlists (+67.9 ps worst at     engine loops with negative slack``
                   1,000 ps)
flat_timing        no top SPEF at its default path                 ``top SPEF build/dfse/final.spef is missing``
flat_timing        a constraints path that holds no file, on the   ``constraints build/checks/none.sdc is
                   synthesized netlists                            missing``
scan_shift         the routed top of run 22 with one tile chain's  the trace finds 59,016 of 60,688 scan flops
                   scan_en gate held off (``.A(1'b0)`` on the AND  on the chains; the FAIL line was not awaited,
                   that feeds ``tile_scan_in[5]``)                 since the top's simulation takes 45 minutes
flat_timing        the routed top's SPEF of run 19 without the     ``FAIL  1 loaded drivers without parasitics,
                   first net that has a load (the annotation part  such as u_feeder.choice_lost_reg/QN``, beside
                   alone, with the tile's timing view)             its 530 unloaded drivers, which pass
level_report       the tile's synthesized netlist given twice as   ``FAIL  start_utilization  115.9% (20001 um2
                   ``NETLIST``, on the tile's ``pdn.odb`` at the   of 170892 synthesized cells ...)``
                   58% outline
check_models       the trial top's SS model with every setup arc   sample, APB, scan and reset setup rows
                   moved by +10 ps (966 values, a scratch copy)    ``FAIL`` at -10.0 ps, all 483 ports with a
                                                                   setup figure listed, ``FAIL check_models
                                                                   SS: 21 faults``
check_models       the same model without the arcs of              ``FAIL  decision_valid clock_to_output
                   ``decision_valid``                              missing in the model``
check_models       a model path that does not exist                ``FAIL  model ... is missing``
check_lef          the trial top's abstract as write_abstract_lef  ``FAIL  pins_clear: obstructions on [M1 ...
                   writes it                                       M9, LVTN ...], 737 pins under one``
check_lef          the fixed abstract with the pins of             ``FAIL  bit_order/sample_data: 448 bits
                   ``sample_data[10]`` and ``[11]`` swapped        west to east, 1 out of order [11]``
=================  ==============================================  =============================================

The trace passes a gate when its other inputs hold the gate's enabling value in
shift mode, which the script follows from ``scan_en`` and ``test_mode`` through
buffers and inverters. The top's AND of each tile chain with ``scan_en`` is such a
gate. Before this, the trace of the routed top stopped at those gates and found
no flop on chains 0 to 31.

A shortened chain shows in the simulation as a delay one cycle short with the
parity of one inverting flop less, which is what the miswired flop removes.
With SE tied low the flop captures its functional input, so no fixed delay fits
the chain at all.

Not run
-------

The top's TT model is written but no check compares it. The own checks above
ran on run 59's final top, whose sign-off run ends in SIGNOFF FAIL
(``dfse_signoff_run59.log``), on run 60's, which has no full sign-off run, and
on run 61's, whose sign-off run with --record ends in SIGNOFF PASS
(``dfse_signoff.log``); the scan shift did not run on runs 60 and 61.
