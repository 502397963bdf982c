Matlock-DFSE integration notes
==============================

Matlock-DFSE is the sequence estimator of one line lane, handed over as two
hard macros in ASAP7. ``dfse`` is placed once for each lane. It takes 64
samples a cycle from the equalizer on its north edge and returns 64 decisions
a cycle to the FEC on the same edge. Inside it, eight copies of ``dfse_tile``
stand in four columns below a band of 32 sample banks and 8 decision buffers.
The tile is handed over with the top because the top's netlist instantiates
it, so its views are needed to read the top.

The tile is signed off: its database of run 54 gives SIGNOFF PASS, and its
views come from that database. Detailed routing gives a slightly different
tile on another machine (run 54 against run 51), so the views must come from
the database that was signed off. The top is not signed off, because no top has
been routed on the current outline. Where a figure of the top is needed, this
chapter gives the trials on the current outline (runs 34 to 39) or the last
routed top (run 28, on the earlier 179.28 um tile), and says which. Run
numbers are those of the run table in runs/, whose records hold the tools'
own lines. A figure that no run has made is marked not measured.

=========  ==================================  ================  ===========  =========
Macro      Die, um                             Signal layers     Supply pins  Placement
=========  ==================================  ================  ===========  =========
dfse       811.40 x 507.06 (411,430 um2)       M1 to M7          M9           R0
dfse_tile  187.92 x 95.04 (17,860 um2)         M1 to M5          M5           R0
=========  ==================================  ================  ===========  =========

The outlines are those of the floorplan stage in run 33 (tile) and runs 34 to
36 (top). The top routes signals on M1 to M7 and its supply on M8 and M9 over
the whole die, so the chip cannot route signals over it. Its pins are in bit
order for an R0 placement, and a mirrored placement reverses the order on the
north edge.

Pins
----

Every pin is placed by the pin script of its level, which spreads a group of n
pins evenly over a span from a to b. Pin i of the group is at
a + (i + 0.5)(b - a)/n, snapped to a track of its layer (0.048 um on M4 and
M5, 0.064 um on M7). Positions are in um from the south-west corner of the
die, derived from the scripts on the current outlines. The LEF abstract gives
every pin's exact shape.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 8 7 22 7 10

   * - Pins, from west to east or south to north
     - Edge
     - Layer
     - Span, um
     - Pins
     - Pitch, um
   * - ``sample_data[0]`` to ``sample_data[447]``
     - north
     - M5
     - x 1.00 to 810.40
     - 448
     - 1.807
   * - ``sample_valid``
     - north
     - M5
     - x 405.70
     - 1
     - \--
   * - ``decision_data[0]`` to ``decision_data[127]``
     - north
     - M7
     - x 1.00 to 810.40
     - 128
     - 6.323
   * - ``decision_valid``
     - north
     - M7
     - x 405.70
     - 1
     - \--
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
       ``scan_in[34]``, ``scan_out[0]`` to ``scan_out[34]``
     - west
     - M4
     - y 7.00 to 102.99
     - 73
     - 1.315
   * - ``clk``
     - west
     - M4
     - y 104.99
     - 1
     - \--
   * - ``pclk``, ``presetn``, then the APB ports
     - west
     - M4
     - y 106.99 to 492.06
     - 83
     - 4.639

Sample bit b is centred at x = 1.00 + 1.807(b + 0.5) um and decision bit b at
x = 1.00 + 6.323(b + 0.5) um. Both buses divide the same 809.40 um into 64
equal parts, so sample s (bits 7s to 7s+6) and decision s (bits 2s and 2s+1)
share one 12.647 um slot of the edge, starting at x = 1.00 + 12.647s. Each
valid reaches every column and sits at the middle of the edge, 0.90 um from
sample bits 223 and 224 and 3.16 um from decision bits 63 and 64.

``clk`` enters at the height of the channel between the two rows of tiles,
where the clock trunk starts. Resets and scan lie below it and the APB port
above it. In the APB group ``pclk`` and ``presetn`` come first, then the
one-bit ports in name order (``apb_penable``, ``apb_pready``, ``apb_psel``,
``apb_pslverr``, ``apb_pwrite``), then the bus bits by bit number with the
three buses interleaved (``apb_paddr[0]``, ``apb_prdata[0]``,
``apb_pwdata[0]``, ``apb_paddr[1]`` and so on). Above bit 11 only
``apb_prdata`` and ``apb_pwdata`` alternate. There are no pins on the south
and east edges.

Tile pins
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 8 7 22 7 10

   * - Pins, from west to east or south to north
     - Edge
     - Layer
     - Span, um
     - Pins
     - Pitch, um
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``, ``coef_valid``,
       ``coef_slot``, ``coef_data[0]`` to ``coef_data[48]``
     - west
     - M4
     - y 2.00 to 46.52
     - 62
     - 0.718
   * - ``clk``
     - west
     - M4
     - y 47.52
     - 1
     - \--
   * - ``coef_data[49]`` to ``coef_data[111]``
     - west
     - M4
     - y 48.52 to 93.04
     - 63
     - 0.707
   * - ``dispatch_*``, ``rd_*``, ``wr_*``, ``status_*``
     - north
     - M5
     - x 2.00 to 185.92
     - 231
     - 0.796

In each of the four north groups the one-bit ports come first in name order,
then the bus bits by bit number with the group's buses interleaved
(``rd_addr[0]``, ``rd_bank[0]``, ``rd_data[0]``, ``rd_addr[1]`` and so on).
Every tile port is registered inside the tile (interface, Tile ports).

Port budgets
------------

A budget is the input or output delay of the level's SDC. It counts from the
mean clock arrival at the level's registers, not from the clock pin, because
each SDC sets its delays through the sign-off's ``at_mean_arrival``. A path
outside the macro therefore meets its budget when the chip's clock reaches
the register outside at the same time as the macro's registers on average.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. Each minimum delay is 0, so every port keeps a hold check, except the
two resets in ``func``. The uncertainty is 30 ps for setup and 8 ps for hold,
with derates of 5% early and late (10% on the SRAMs).

In ``func`` ``clk`` has a period of 1,000 ps and ``pclk`` of 10,000 ps, and
``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both clocks have a
period of 10,000 ps under their own names, ``scan_en`` and ``test_mode`` are
held at 1, and every port has half the period.

Top budgets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 8 10 19 19

   * - Ports
     - Dir
     - Clock
     - func, ps
     - shift, ps
   * - ``sample_valid``, ``sample_data``
     - in
     - clk
     - 400
     - 5,000
   * - ``decision_valid``, ``decision_data``
     - out
     - clk
     - 450
     - 5,000
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - pclk
     - 5,000
     - 5,000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - 5,000
     - 5,000
   * - ``scan_in[0]`` to ``scan_in[33]``, ``scan_out[0]`` to
       ``scan_out[33]``
     - in, out
     - clk
     - 300
     - 5,000
   * - ``scan_in[34]``, ``scan_out[34]``
     - in, out
     - pclk
     - 5,000
     - 5,000
   * - ``rst_n``
     - in
     - clk
     - 1,000 to the synchronizer
     - 5,000
   * - ``presetn``
     - in
     - pclk
     - 1,000 to the synchronizer
     - 5,000
   * - ``scan_en``, ``test_mode``
     - in
     - \--
     - held at 0
     - held at 1

In ``func`` both resets are asynchronous at the pins and reach only the first
stage of their synchronizers. The SDC bounds that wire to 1,000 ps and drops
its hold check. In ``shift`` ``test_mode`` bypasses the synchronizers, so the
tester must drive the resets as synchronous inputs. No scan data is captured
in ``func``, and the 300 ps on the scan ports only keeps them constrained.
``scan_out[0]`` to ``scan_out[31]`` read 0 while ``scan_en`` is low.

Tile budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 56 8 18 18

   * - Ports
     - Dir
     - func, ps
     - shift, ps
   * - ``rst_n``, ``coef_*``, ``scan_in``, ``dispatch_*``,
       ``rd_data_valid``, ``wr_ready``, ``wr_free``, ``wr_free_engine``
     - in
     - 550
     - 5,000
   * - ``rd_data``
     - in
     - 650
     - 5,000
   * - ``rd_valid``, ``rd_bank``, ``rd_addr``
     - out
     - 650
     - 5,000
   * - ``scan_out``, ``wr_valid``, ``wr_odd``, ``wr_addr``, ``wr_data``,
       ``wr_last``, ``status_*``
     - out
     - 550
     - 5,000

Every tile port is timed against ``clk``. The 650 ps budgets leave the top
room for its SRAM paths: the bank's clock to output through the read mux into
``rd_data``, and the read request through the write-priority mux to the bank
pins. They rest on the banks' typical-only model (see SRAM models).

Measured at the ports
~~~~~~~~~~~~~~~~~~~~~

=========  ======================================================  ===============
Level      Result                                                  Run
=========  ======================================================  ===============
dfse_tile  sign-off slack check passes all 30 items, port          37, sign-off
           budgets included, in both modes (setup +11.4 ps at
           SS, hold +5.1 ps at FF)
dfse       not measured on the current outline                     \--
dfse       ``decision_data[6]`` misses its output budget by        28, sign-off
           32.3 ps at SS, 1 of 150 output endpoints
dfse       every output meets its budget (earlier tile)            32, slack check
=========  ======================================================  ===============

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, and the two are
asynchronous. Every crossing between them lies inside the macro, through
two-flop synchronizers or a four-phase handshake with held data
(specification, Clocks, resets and modes), and each port is timed against one
clock only, so the chip can treat the two clocks as asynchronous.

Each Liberty model carries the insertion delay of its level. The views script
sets the source latency to 0 and leaves the driving cell off the clock port,
so the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk`` are the tile's own tree, and a tool that reads the model balances the
tile's clock pin against the registers outside it. The top's views will be
written the same way and will carry the insertion of ``clk`` and ``pclk`` from
the top's pins to its registers. They are not built yet, because no top has
been routed on the current outline.

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 40 20

   * - Level
     - Clock
     - Corner, state
     - Insertion at the registers, ps
     - Run
   * - dfse_tile
     - clk
     - SS, routed and extracted
     - 306.8 to 417.9, skew 111.0
     - 37, level figures
   * - dfse_tile
     - clk
     - TT, FF
     - not measured (the models carry them, no record reads them)
     - \--
   * - dfse
     - clk, pclk
     - current outline
     - not measured, the top is not routed
     - \--
   * - dfse
     - clk
     - SS, clock tree stage, trial
     - 1,025.4 to 1,099.6 at the 578 port registers, mean 1,050.1
     - 36
   * - dfse
     - clk
     - SS, routed, earlier tile
     - 666.3 to 997.1 over all registers, skew 330.8
     - 28, level figures
   * - dfse
     - pclk
     - SS, routed, earlier tile
     - 101.7 to 125.9
     - 28, level figures

The insertion of ``clk`` in the top's trials is about one period at SS. Since
the budgets count from the mean register arrival, the chip's tree must reach
the macro's ``clk`` pin earlier than the equalizer's and the FEC's registers
by about that much. The figure to balance with is the one that the top's
Liberty will carry.

Reset and start-up
------------------

Both resets act synchronously, so ``clk`` and ``pclk`` must run while
``rst_n`` and ``presetn`` are low. Neither the specification nor the
interface sets a minimum width. The bench holds ``presetn`` for 6 ``pclk``
cycles and ``rst_n`` for 64 ``clk`` cycles at power-on. Its ``reset_pulse``
run applies pulses on ``rst_n`` that one ``clk`` edge samples low while
decisions leave, which the interface gives as full core resets (Resets).

After power-on software writes the tap and level registers and COMMIT. The
first commit after a core reset applies from block 0, whatever SWITCH_BLOCK
holds. Software then sets CTRL.ENABLE, and the stream starts at the first
valid beat after the core is configured and enabled. Beats offered earlier
are dropped. An APB access in the first cycle after ``presetn`` rises is held
with ``apb_pready`` low until the register block's reset has been released,
so it is not lost. The sequence and the commit rules are given in the
specification (Coefficient sets and start-up) and the interface (Registers,
Requests that meet). What each reset does alone, and that software must
commit again after ``rst_n``, is given in the interface (Resets).

A later coefficient set is loaded with COMMIT and switches at the block that
SWITCH_BLOCK names. COMMIT is refused with ``apb_pslverr`` while STATUS.PENDING
is set. STATUS.LATE records a switch that came after the named block, because
that block had already been dispatched.

The FEC's deskew budget takes a decision at most 640 cycles after its sample.
The bench's latency run, at the lane rate with its idle cycles spread evenly,
measures 617 cycles, which the sign-off runs of both levels record (runs 28
and 33). The bound holds only while the idle cycles stay spread
(specification, Latency).

Scan
----

There are 35 chains, each from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to
31 are the tiles' chains, which the top passes through an AND with
``scan_en`` on each side of the tile, so that they are held constant in
``func``. Chains 32 to 34 are the top's own, stitched by the flow through
every one of its 7,200 flops, the 6,620 behind clock gates included.

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 8 16

   * - Ports
     - Chain
     - Flops
     - Clock
     - Run
   * - ``scan_in[4t+c]``, ``scan_out[4t+c]``, t = 0 to 7, c = 0 to 3
     - chain c of ``g_tile[t].u_tile``
     - 1,671 (c = 0, 2), 1,672 (c = 1, 3)
     - clk
     - 33, stitch
   * - ``scan_in[32]``, ``scan_out[32]``
     - top's ``clk`` flops, southern band
     - 3,440
     - clk
     - 36, stitch
   * - ``scan_in[33]``, ``scan_out[33]``
     - top's ``clk`` flops, northern band
     - 3,440
     - clk
     - 36, stitch
   * - ``scan_in[34]``, ``scan_out[34]``
     - top's ``pclk`` flops
     - 320
     - pclk
     - 36, stitch

The chains hold 60,688 scan flops in all (eight tiles of 6,686 and the top's
7,200). The longest chain is 3,440 flops, so one load takes 3,440 shift
cycles, 34.4 us at 100 MHz. ASAP7's scan flop has only an inverted output, so
a chain of odd length inverts at its output. Tile chains 0 and 2 invert and 1
and 3 do not. The flow writes each chain's length, its parity and its flops
in shift order to ``scan_chains.txt`` in the level's build folder.

For shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
100 MHz, with every port timed at 5,000 ps by the ``shift`` constraints. Every
clock gate takes ``scan_en`` on its test enable, so every gated flop is
clocked. Chains 0 to 33 shift on ``clk`` and chain 34 on ``pclk``.

==========================================================  ===========  ============
Scan shift simulation                                       Result       Run
==========================================================  ===========  ============
dfse_tile, routed netlist, 4 chains, 6,686 flops            every chain  37
                                                            shifts
dfse, routed netlist with the tile's, 35 chains, 60,688     every chain  28 (earlier
flops                                                       shifts       tile)
dfse on the current outline                                 not run      \--
==========================================================  ===========  ============

Power
-----

Supply pins
~~~~~~~~~~~

The top's supply pins are its M9 straps, which run north to south over the
core height (504.90 um). Each pair is a VDD and a VSS strap of 1.6 um, 1.0 um
apart, and the pairs repeat every 5.4 um from an offset of 4.0 um at the west
edge of the core, which lies 1.08 um inside the die. The 809.24 um core width
gives about 150 pairs. The last routed top (run 28) had its M9 at a 21.6 um
pitch with 36 pin shapes a net, so a chip grid drawn for it does not fit the
current one (design review, P6). M8 carries only supply as well.

The tile's supply pins are its M5 straps, 0.12 um wide with 0.072 um between
VSS and VDD, 35 of each net at a 5.4 um pitch over the core height. VSS
straps are centred at x = 1.380 + 5.4k um and VDD straps at x = 1.572 + 5.4k
um (k = 0 to 34). The tile's own drop assumes the feed that the top gives it,
an M6 pair of 0.288 um straps crossing every pin at y = 4.128 + 5.4k um (VSS)
and 4.512 + 5.4k um (VDD), 595 points a net. A tile fed another way is not
covered by its figure.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% limit is shared as 2.0% for the
top and 1.0% for the tile (specification, Static IR drop). Figures are in
percent of 0.7 V, static, with ideal supplies at the level's pins or feed
points. The drop of the chip's own grid down to the top's M9 pins is not in
them.

.. list-table::
   :header-rows: 1
   :widths: 12 8 38 22 20

   * - Level
     - Share
     - Measured
     - How
     - Run
   * - dfse_tile
     - 1.0%
     - 0.393% on the worse net
     - sign-off ir check
     - 37, sign-off
   * - dfse
     - 2.0%
     - not measured on the current outline
     - the sign-off ir check needs a routed top
     - \--
   * - dfse
     - 2.0%
     - 0.65% on VDD (4.5 mV) and on VSS (4.6 mV) with each tile's current at
       the middle of its pins, 0.21% and 0.22% with it spread over the pins
     - OpenROAD's grid analysis on the floorplan, the top's own cells spread
       evenly (estimate)
     - record of the top's grid, 79cf049
   * - dfse
     - 2.0%
     - 3.05% on VDD (21.4 mV), 2.81% on VSS (19.7 mV), at the middle of
       ``g_tile[6]``
     - sign-off ir check, earlier tile and grid
     - 28, sign-off

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check takes its activity from the bench's workload run,
which offers a beat every cycle, above the lane rate, and keeps 56.5 symbols a
cycle. The run has no cell delays, so glitch power is left out.

=========  ==================================================  ==============
Level      Power                                               Run
=========  ==================================================  ==============
dfse_tile  34.65 mW                                            37, sign-off
dfse       not measured on the current build                   \--
dfse       626.6 mW, with each tile at 35.27 mW of its own     28, sign-off
           run and each SRAM at its fixed 5 or 3 mW
           (estimate)
=========  ==================================================  ==============

Views
-----

Each level's set comes from its final database, which is the ECO stage's
routed database. Every Liberty model and SPEF is written in an OpenROAD
session of its own from that database, under the ``func`` constraints. No model is
written for ``shift``. The platform has one set of extraction rules, so the
SPEFs of all corners hold the same parasitics. SS is 0.63 V and 100 C.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - dfse_tile
     - dfse
   * - GDS
     - ``build/dfse_tile/final.gds``
     - ``build/dfse/final.gds``, with the tile's GDS in place and the SRAM
       cells empty
   * - LEF abstract
     - ``dfse_tile.lef``, M1 to M5 blocked over the tile
     - not built
   * - Netlist
     - ``dfse_tile.v``, without fill and tap cells
     - not built
   * - Liberty
     - ``dfse_tile_ss.lib``, ``dfse_tile_tt.lib``, ``dfse_tile_ff.lib``
     - SS and FF, not built
   * - SPEF
     - ``dfse_tile_ss.spef``, ``dfse_tile_tt.spef``, ``dfse_tile_ff.spef``
     - not built
   * - SDC
     - ``constraints/dfse_tile_func.sdc``,
       ``constraints/dfse_tile_shift.sdc``
     - ``constraints/dfse_func.sdc``, ``constraints/dfse_shift.sdc``

The tile's LEF, netlist, Liberty and SPEF land in build/dfse_tile/views/. The
TT model exists because the top's sign-off times the tile at TT as well.
``make tile-gds tile-views`` builds the tile through its ECO stage to GDS and
writes its views. The current set is that of run 54. ``make top-gds`` builds
the top to GDS after the tile, and ``make views`` writes the top's set to
build/dfse/views/. ``make signoff`` rebuilds both levels from a clean checkout
and runs the sign-off on each.

Special cases
-------------

SRAM models
~~~~~~~~~~~

The 32 ``fakeram_256x128`` and 8 ``fakeram_256x64`` are the platform's
abstracts. They have a LEF but no layout, so their cells are empty in the
top's GDS, DRC sees no shape inside them, and LVS takes them as black boxes
with their LEF pins. They have one Liberty at typical, which the top reads at
every corner with a 10% derate in place of 5%. Their power is fixed at 5 mW
for a 256x128 and 3 mW for a 256x64. Simulations bind the project's own
models, which overwrite a word, because the kit's models OR a written word
into the old one.

Every figure that rests on them is an estimate: the top's timing on paths that
touch an SRAM (the bank read into the tiles and the banks' write data, among
them the worst hold paths of runs 28 and 32 and the worst setup path of run
32), the top's Liberty models once they exist, the top's power and IR drop,
and the tile's ``rd_data`` and read request budgets. A memory with slow and
fast timing would have to be closed again in the top's SRAM trees and bank
paths.

Open items
~~~~~~~~~~

Each of these stands on the sign-off's pending list with its figure.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Item
     - Figure
     - Run
   * - ``top_route``
     - no top routed on the 811.40 x 507.06 um die. With the gate taps and
       the SRAM pins on buffers of their own the clock tree stage reads
       -86.1 ps setup and -5.9 ps hold, and the first global routes -193.5 ps
       and -17.7 ps before repair, without 1,824 flops whose clock gates
       the script had left without a clock. With every gate clocked the
       clock tree stage's hold repair stops at its limit, -56.6 ps
     - 41, 42
   * - ``top_clock_tree``
     - one gate sets the padding of every tree (about 1,068 ps at SS), and
       the top's insertion is not cut to what the tiles force
     - 39, 41
   * - ``flat_timing``
     - all 64 engine loops +17.3 to +109.5 ps, flat setup -50.5 ps at SS and
       hold -94.5 ps at FF
     - 28
   * - ``dfse:slack``
     - setup -35.5 ps at SS, hold -94.5 ps at FF
     - 28
   * - ``dfse:electrical``
     - 725 pins over the 320 ps slew limit at SS
     - 28
   * - ``dfse:clocks``
     - port registers up to 150.6 ps from their mean (limit 50 ps)
     - 28
   * - ``dfse:ir``
     - 3.05% on VDD and 2.81% on VSS against 2.0%
     - 28

The new top grid has not been
through the sign-off's ir check, and review finding P1 asks for a tile
abstract whose pins make the analysis draw the current where it enters. Flat
timing, the top's scan shift and four-state runs, its level figures and its
views all wait for a routed top, as do the covers of design review findings
C1 to C5, C8, P1 to P3 and P5. The release has not started.

Not checked
~~~~~~~~~~~

- No top on the current outline has finished its detailed routing. Run 54
  reached global route at -24.2 ps setup and -24.5 ps hold with no overflow,
  and its routing stopped at 1,031 violations after eleven passes (run 55),
  all on clock nets whose rule doubled their width. With that width back at
  the default, the clock insertion at SS rose to about 1,170 ps on the clock
  tree stage's estimate and the first global routes read -55.8 ps setup and
  -34.6 ps hold (run 56).
- The top's pin positions on the current outline were not checked. They
  follow from its pin script, and CI's floorplan check, which checks pin sides and
  bit order, runs on the tile only.
- The tile's views of run 54 have been read by the top's stages up to its
  detailed routing only (run 54).
- The top's Liberty models are written without the derate, as
  ``write_timing_model`` sets it aside, while the sign-off times the top with
  5% (10% on the SRAMs). On a trial top at the clock tree stage the models
  were optimistic against that timing by 53.6 ps of sample setup and 61.1 ps
  of sample hold at SS, and a clock-to-output in them leaves out the last
  wire's resistance (9.3 ps on ``decision_data[120]``). The chip's timing
  must add that margin or derate the models (runs/own_checks.rst).
- A capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is timed by
  neither mode, and the switching of ``scan_en`` and ``test_mode`` is not
  timed, since both are constant in each mode.
- Equivalence was shown only with ``scan_en`` and ``test_mode`` at 0, and
  without ``scan_out``.
- DRC ran on the windows that the deck draws (38 of 190 on the tile of run 33,
  765 of 3,822 on the top of run 28), and markers of rules that stock blocks
  break too are not judged. LVS traces metal to the cells' pins without
  extracting devices, since ASAP7 has no LVS deck. The kit has no antenna
  rules.
- Glitch power is left out, and no drop was computed with a tile's current
  entering at every M6 crossing in the sign-off's ir check.
