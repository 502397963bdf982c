Matlock-DFSE specification
==========================

Matlock-DFSE is the delayed-decision feedback sequence estimator of one line
lane of an 800G PAM4 optical DSP. It takes 64 equalized 7-bit samples per cycle
from the equalizer and returns 64 PAM4 decisions of 2 bits per cycle to the FEC.
The core clock is 1.0 GHz in ASAP7, so a lane at 53.125 GBd delivers on average
53.125 samples per cycle and the input valid is asserted on 425 of every 512
cycles.

The stream is cut into blocks of 512 symbols. Each block is extended by 48
warm-up symbols ahead and 16 trailing symbols behind, and the 576 symbols are
processed by one engine at one symbol per cycle. Engines sit in a logic-only
tile, ``dfse_tile``, which is hardened once and placed eight times in the top,
``dfse``. The top holds the feeder, 32 sample banks, 8 decision buffers, the
in-order drain and the APB register block.

The number of engines in a tile is ``ENGINES_PER_TILE`` (E below) in
``dfse_pkg``, and it is never overridden at an instance. E is 8. The decision
buffers hold no larger value (see Decision slots), and the package stops
elaboration for any E above 8.

Data flow
---------

Beats and blocks
~~~~~~~~~~~~~~~~

A beat is one transfer of 64 samples on the sample port. Every beat is
registered in flops under the sample pins, and the feeder takes or drops it in
the next cycle. Beats are numbered from 0, starting with the first valid beat
accepted after a core reset once the stream has started (see Coefficient sets
and start-up). Beats offered before that are dropped.

Block k consists of 576 symbols, numbered m = 0 to 575 within the block:

============  ==========================================  =======
Symbols m     Source                                      Role
============  ==========================================  =======
0 to 47       samples 16 to 63 of beat 8k-1               warm-up
48 to 559     beats 8k to 8k+7                            block
560 to 575    samples 0 to 15 of beat 8k+8                trailing
============  ==========================================  =======

Symbol m of block k is therefore sample 512k - 48 + m of the stream. The stream
is taken to be preceded by zero samples, so the warm-up of block 0 is 48 zeros.
Here k counts every block since the stream started. The block number that the
registers show and that SWITCH_BLOCK names is k mod 65536 (16 bits), and the
counter wraps from 65535 to 0 after about 0.63 ms at the lane rate. The zero
warm-up belongs to the first block after the stream starts (``dispatch_first``
at the tile), never to a later block whose number has wrapped to 0.
Decision j of block k (j = 0 to 511) is the decision on symbol 48 + j, which is
stream sample 512k + j.

Block k is assigned to tile ``t = k mod 8`` and engine ``e = (k div 8) mod E``.
Consecutive blocks go to different tiles, so write bursts and drains alternate
between tiles.

Sample write and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~

Each beat is split into four words of 16 samples. Word q (samples 16q to 16q+15)
is written to sample bank q of the target tile. A beat that ends one block and
starts the warm-up of the next (beat 8k+7 of block k is beat 8(k+1)-1) is
written to two tiles in the same cycle, words 0 to 3 to the tile of block k and
words 1 to 3 to the tile of block k+1. Likewise beat 8k+8 writes word 0 to the
tile of block k as its trailing word. Every such pair lands in different SRAMs.

When beat 8k-1 arrives (beat 0 for block 0), the feeder chooses a sample slot
for block k in engine e of tile t. It takes slot 0 if that slot is free, else
slot 1 if that is free. If both slots are busy the block is lost (see Overload).
Otherwise the block's words are written into the chosen slot as its beats
arrive, and the block is dispatched to the engine once the warm-up words have
been written. Block 0 has no warm-up words. It is dispatched once beat 0 has
been written, and its engine substitutes zeros for its three warm-up words.

The engine streams the rest of the block as it arrives. It reads one word every
16 symbols. It holds the word it is processing and the next word, and requests a
further word as soon as the next word moves in.

Engine and collector
~~~~~~~~~~~~~~~~~~~~

An engine processes the 576 symbols of a block at one symbol per enabled cycle
and emits decisions 0 to 511 of the block, decision j at symbol 64 + j. Its
collector packs 32 decisions into each 64-bit decision word, decision j in bits
``2(j mod 32)+1 : 2(j mod 32)`` of word ``j div 32``. A block gives 16 words.

Blocks of one engine are processed in dispatch order. An engine starts a block
as soon as it holds the block's first sample word and its pipeline has emptied,
so it can start while the decisions of its previous blocks still wait for the
drain.

Decision buffers
~~~~~~~~~~~~~~~~

Tiles 2p and 2p+1 share decision buffers 2p and 2p+1. Even words (0, 2, 4 to
14) of every block go to buffer 2p and odd words to buffer 2p+1, so the drain
reads one 128-bit output beat per cycle from the two buffers at the same
address. Each engine owns two decision slots of eight words in each buffer of
its pair and fills them alternately, block by block. The collector writes a word
only into a free decision slot, so an engine whose two slots both wait for the
drain holds back its next word, and its front end stops.

Drain
~~~~~

The drain outputs blocks strictly in the order k = 0, 1, 2 and so on, eight
beats per block. Output beat i of block k carries decisions 64i to 64i+63, with
decision s of the beat in bits ``2s+1 : 2s`` of ``decision_data``. Bits 63:0
come from buffer 2p and bits 127:64 from buffer 2p+1.

A block is drained as soon as all 16 of its decision words are written and the
previous block has left. Its decision slot is then free again. A
block's decisions can leave only after its trailing samples have entered, so the
output is a continuous stream in steady operation. If the input stops, the
blocks whose trailing samples have entered are completed and drained, and later
blocks wait until the input resumes or a core reset clears them.

Overload
~~~~~~~~

An engine whose two sample slots are both busy when a new block arrives for it
loses that block. A slot is busy from the block's dispatch until the engine has
received its last sample word. Nothing of a lost block is written. When the
drain reaches a lost block, it waits until the block's trailing beat 8k+8 has
entered and then sends 512 decisions of code 0 in its place, so that the FEC
keeps its alignment. Each lost block increments the lost-block counter and sets
the sticky LOST status bit.

Loss occurs only when the input runs faster than the engines, above
8E x 512 / (576 + g) symbols per cycle (56.6 at E = 8, see Budgets) on average
over several blocks.

Engine arithmetic
-----------------

Number formats
~~~~~~~~~~~~~~

===============  ===========================================================
Quantity         Format
===============  ===========================================================
Sample y         7-bit two's complement, -64 to 63
Coefficients     8-bit two's complement: precursor p, taps h1 to h9, levels
                 L[0] to L[3]
Decision a       level index 0 to 3, 0 the lowest; nominal symbol values
                 v(0) = -3, v(1) = -1, v(2) = +1, v(3) = +3
Residual r       saturated to 9 bits signed, -256 to 255
Branch metric    L1, saturated to 6 bits unsigned, 0 to 63
State metric     9 bits unsigned, wrapping modulo 512
===============  ===========================================================

Intermediate sums are computed at full width, so saturation happens only where
this section names it. ``sat9(x)`` clamps x to -256..255, ``sat6(x)`` clamps
x to 0..63.

Channel model
~~~~~~~~~~~~~

The equalized sample is modelled as::

    y(m) = p.v(a(m+1)) + L[a(m)] + h1.v(a(m-1)) + sum(k=2..9) hk.v(a(m-k))

where a(m) is the level index of symbol m. The trellis state after symbol m is
a(m), so the four-state add-compare-select carries h1. The precursor is removed
with a tentative slicer decision on the next sample, and taps h2 to h9 with
tentative decisions from the best survivor.

Precursor slicer
~~~~~~~~~~~~~~~~

The tentative decision on sample m counts the thresholds that twice the sample
exceeds::

    t(m) = [2y(m) > L[0]+L[1]] + [2y(m) > L[1]+L[2]] + [2y(m) > L[2]+L[3]]

A sample exactly on a threshold goes to the lower level. The precursor term of
symbol m is ``P(m) = p.v(t(m+1))`` for m < 575 and 0 for m = 575, the last
symbol of the block.

Tail
~~~~

b(m) is the best state after symbol m, the state with the lowest state metric
under the modulo order below, a tie going to the lower state index. For symbol
m the tail is::

    tail(m) = h2.v(b(m-2)) + sum(k=3..9) hk.v(c(m-k))

where c(m-3) to c(m-9) are the state and the history of the survivor of
b(m-3) after symbol m-3: c(m-3) = b(m-3) is the state itself and c(m-4) to
c(m-9) are the six newest survivor entries. So the newest tentative decision
comes from the best state one symbol back (relative to the symbol whose metrics
are being added, m-1), and the older seven come from the best survivor two
symbols back. Engine synthesis at the slow corner confirmed that this form fits
one cycle, so the tap ages are fixed as stated.

Residual and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For symbol m::

    r(m) = sat9(y(m) - P(m) - tail(m))
    BM(s, d, m) = sat6(|r(m) - L[d] - h1.v(s)|)

BM(s, d, m) is the metric of the branch from state s after symbol m-1 to state
d after symbol m. There are 16 branches.

Add-compare-select
~~~~~~~~~~~~~~~~~~

State metrics are 9-bit values that wrap. Metric a is smaller than metric b
when ``(a - b) mod 512 >= 256``. The spread of the four metrics never exceeds
63, so this order is consistent. For each destination d::

    S(d, m) = (SM(s*, m-1) + BM(s*, d, m)) mod 512

where s* is the state s that gives the smallest sum, a tie going to the lower s.
Scanning s = 0 to 3 and replacing the candidate only on a strictly smaller sum
gives this result.

Survivors
~~~~~~~~~

Each state has a 16-entry register-exchange survivor. After symbol m the
survivor of state d holds a(m-1) to a(m-16), the newest first. On each symbol
the survivor of d becomes s* followed by the 15 newest entries of the survivor
of s*.

Decisions
~~~~~~~~~

After symbol m (m = 64 to 575), the decision on symbol m-16 is the oldest entry
of the survivor of b(m). This is decision j = m - 64 of the block.

Block boundaries
~~~~~~~~~~~~~~~~

At the start of every block the four state metrics are 0, every survivor entry
holds code 0, and the best states before the block, b(-1), b(-2) and b(-3), are
state 0 with an all-zero survivor. The precursor term of symbol 575 is 0. Nothing
carries over from one block to the next.

Engine pipeline
~~~~~~~~~~~~~~~

The loop is the add-compare-select recursion: the select of symbol n fixes the
state metrics that symbol n+1 adds to, within one cycle. Everything else is
pipelined around it, and one best-state unit serves every stage, since in cycle
c it gives b(c-1).

=====  =================================================================
Cycle  Work for symbol n+1
=====  =================================================================
n-1    b(n-2); partial tail of taps 3 to 9 for each of the four states'
       survivors, selected by b(n-2); y(n+1) - P(n+1) - partial tail,
       registered
n      b(n-1); four candidate residuals, one for each value of b(n-1);
       select by b(n-1); 16 branch metrics, registered
n+1    add, compare and select; survivors and state metrics registered
=====  =================================================================

The 16 constants ``L[d] + h1.v(s)``, the three slicer thresholds and the
products ``3h`` are derived once for each coefficient set in the tile, so that
the branch metric stage is one subtraction, an absolute value and a saturation.

Each engine has a clock gate on its front end: sample words, slicer, tail,
branch metrics, add-compare-select and survivors. The enable is set during
reset and while the engine runs a block, holds the sample words that the next
symbol needs, and its collector can take the next decision. The gate never
holds the collector or the decision write path. Every clock gate wrapper takes
``scan_en`` on its test enable.

Coefficient sets and start-up
-----------------------------

Software writes the tap and level registers and then COMMIT, naming in
SWITCH_BLOCK the number of the first block that is to use the new set. The
register block copies the coefficients and SWITCH_BLOCK into a held set, which
has no reset, and raises a request to the core. The core captures the held set,
loads it into the inactive one of two coefficient slots in every tile, and
switches at block SWITCH_BLOCK: that block and all later ones use the new slot,
and earlier blocks finish with the old one. Each block uses the slot that was
active when it was dispatched.

If block SWITCH_BLOCK has already been dispatched when the load lands, the
switch happens at the next block dispatched and the sticky LATE bit is set.
Block numbers are compared modulo 65536: SWITCH_BLOCK counts as already
dispatched when ``(SWITCH_BLOCK - D) mod 65536 >= 32768``, D being the number of
the next block to be dispatched. Software can therefore name a block at most
32767 blocks ahead (about 316 us at the lane rate), and the comparison is the
same on either side of the counter's wrap. ACTIVE_BLOCK reads the block at which the last
switch happened, so a reference model can follow every commit. A lost block
counts as dispatched, so a switch named at it happens there, without LATE, and
ACTIVE_BLOCK shows it.

The core acknowledges the request once the switch has happened and no running
or queued block uses the old slot any more. Until the acknowledge has completed
the four-phase handshake, the commit is pending and a further COMMIT is refused
with ``apb_pslverr``. A second set can therefore never be loaded into a slot
that blocks dispatched before the last switch still read, however soon after
the switch software commits again.

A commit that lands before the stream has started switches at once and applies
from block 0, whatever SWITCH_BLOCK and ENABLE hold, and never sets LATE. The core decides this from
its own state, so it holds for the first commit after every core reset, also
when ENABLE was left set and SWITCH_BLOCK holds a number from before the reset.

The core is configured once a commit has landed after its reset. The stream
starts at the first valid beat after the core is configured and ENABLE is set,
so ENABLE acts as a start request that the core samples only until the stream
has started. Once started, the stream runs until the next core reset, whatever
ENABLE does later. Clearing ENABLE, or a ``presetn`` that clears it, neither
stops the stream nor restarts the block numbering, and a commit made while the
stream runs switches at the block that SWITCH_BLOCK names.

Memories
--------

All SRAMs are the platform's single-port ``fakeram_256x128`` and
``fakeram_256x64`` behind the wrappers ``dfse_sram_256x128`` and
``dfse_sram_256x64``. Their Liberty is typical only, so their timing carries a
10% derate and figures that rest on them are estimates.

==============  =====  ======================================================
Memory          Count  Organization
==============  =====  ======================================================
Sample bank     32     four per tile; word = 16 samples x 7 bits in bits
                       111:0, sample i of the word in bits 7i+6:7i, bits
                       127:112 written 0
Decision        8      one pair per two tiles; word = 32 decisions x 2 bits
buffer
==============  =====  ======================================================

Sample slots
~~~~~~~~~~~~

Each engine owns two slots of nine words in each of its tile's four banks. Slot
s of engine e starts at address ``9(2e + s)``, so a tile uses 18E of the 256
words. Stream word w (w = 0 to 35, symbols 16w to 16w+15) of a block lies in
the slot as follows:

==================  ===================  =====  ============
Word w              Beat                 Bank   Slot index
==================  ===================  =====  ============
0, 1, 2             8k-1, words 1 to 3   w+1    0
3 + 4i + q          8k+i, word q         q      i (q = 0),
(i = 0..7)                                      i+1 (q > 0)
35                  8k+8, word 0         0      8
==================  ===================  =====  ============

Decision slots
~~~~~~~~~~~~~~

Engine e of tile 2p owns addresses ``16e`` to ``16e+15`` and engine e of tile
2p+1 owns ``16E + 16e`` to ``16E + 16e + 15`` in both buffers of pair p, 32E of
the 256 words, so E = 8 is the largest value that fits. Decision slot s of the
engine starts at ``16e + 8s`` (plus 16E in tile 2p+1). Word 2i of a block is at
slot index i in buffer 2p and word 2i+1 at slot index i in buffer 2p+1.

The second slot decouples the engines from the in-order drain. In overload the
drain's output runs at exactly the input rate, and while it sends a lost round
of zero blocks an engine with a single slot stalls for about 340 cycles. With
one slot the bench's full-rate workload kept 47.2 symbols per cycle, and with
two it keeps 56.5.

Simulation models
~~~~~~~~~~~~~~~~~

The kit's models of both SRAMs OR a written word into the old one and start
unknown. The bench and netlist simulations bind the project's own models, which
overwrite, and a bench run passes block 16E so that every sample and decision
slot is reused.

Clocks, resets and modes
------------------------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous. ``pclk`` runs
continuously in func, because the status snapshot is refreshed only while it
runs. Every crossing goes through ``dfse_sync`` (two flops) or a four-phase
request and acknowledge handshake with held data. There are three crossings:
the commit handshake (pclk to clk, with the held set), the status handshake
(clk to pclk, with a held snapshot of the core's status), and ENABLE (pclk to
clk through ``dfse_sync``).

Both resets are synchronized into their own domain and act synchronously. Every
flop that holds control state has a synchronous reset. In test mode the
synchronized resets are bypassed by the pins.

``rst_n`` alone resets the feeder, the tiles, the drain and the core side of
both handshakes, and clears both coefficient slots. The tiles take the reset
through one more flop, and the top's own logic is held in reset one edge
longer to match, so the top never runs at an edge at which a tile is reset,
however short the pulse. The register block keeps
its values and shows the core as unconfigured. The sample port ignores beats
until software has committed again and the load has landed. A request that is
still raised when the core reset ends is served then, like a new one.

``presetn`` alone resets the register block and the request, but not the held
set, so a core that is capturing it sees stable data. The core drops its
acknowledge when the request falls, and keeps the set that it holds and keeps
running. The APB port holds ``apb_pready`` low until the register block's own
synchronized reset has been released.

======  ==============================================================
Mode    Settings
======  ==============================================================
func    ``scan_en`` = 0, ``test_mode`` = 0; clk 1.0 GHz, pclk 100 MHz
shift   ``scan_en`` = 1, ``test_mode`` = 1; both clocks 100 MHz; every
        chain shifts
======  ==============================================================

There are 35 scan chains: four in each tile, two for the top's ``clk`` flops and
one for its ``pclk`` flops. ASAP7 scan flops have only an inverted output, so a
chain inverts wherever its stitch says it does.

Clock gates
~~~~~~~~~~~

Every clock gate is the wrapper ``dfse_clock_gate`` around one
``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test enable, so that shift mode
clocks every gated flop. A gated register that has a synchronous reset also has
the reset in its gate's enable, because it would otherwise miss the reset while
its load condition is false.

The tile has gates of its own, among them one on each engine's front end (see
Engine pipeline). In the top, every group of at least 8 flops that holds its
value between loads and shares one load condition has a gate of its own. The
beat flops and the decision output flops take one gate per quarter of the north
edge, the column copies of the coefficients one gate per column, and the
column copies of the beat one gate per word, so that a gate's flops lie
together, no enable runs to flops across the die, and each word's flops share a
clock tree with the two banks that they write. The top's synthesized netlist
had 96 gates with one gate per copy of the beat, and 6,620 of its 7,200
flops are behind one: 308 of the 320 ``pclk`` flops and 6,312 of the 6,880
``clk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 8 12

   * - Module
     - Registers
     - Enable
     - Gates
     - Flops a gate
   * - ``dfse_regs``
     - each TAP and LEVEL register
     - write to the register, or reset
     - 14
     - 8
   * - ``dfse_regs``
     - SWITCH_BLOCK
     - write to SWITCH_BLOCK, or reset
     - 1
     - 16
   * - ``dfse_regs``
     - held set
     - write of 1 to COMMIT
     - 1
     - 128
   * - ``dfse_regs``
     - ``apb_prdata``, ``apb_pslverr``
     - setup phase of a transfer, or reset
     - 1
     - 17
   * - ``dfse_regs``
     - copy of the core's status
     - status capture, or reset
     - 1
     - 35
   * - ``dfse_sample_input``
     - beat flops, one word each
     - ``sample_valid``
     - 4
     - 112
   * - ``dfse_write_stage``
     - word of a column copy of the beat
     - ``beat_valid``
     - 16
     - 112
   * - ``dfse_coef_stage``
     - column copy of the held set
     - coefficient load
     - 4
     - 112
   * - ``dfse_commit``
     - SWITCH_BLOCK of the held set
     - coefficient load
     - 1
     - 16
   * - ``dfse_commit``
     - active slot, ACTIVE_BLOCK and the LATE toggle
     - switch, or reset
     - 1
     - 18
   * - ``dfse_status``
     - status snapshot
     - capture
     - 1
     - 35
   * - ``dfse_status``
     - lost block count
     - lost block, or reset
     - 1
     - 16
   * - ``dfse_feeder``
     - bank write addresses of one tile
     - a write case names the tile
     - 8
     - 16
   * - ``dfse_feeder``
     - tile, engine and base of the block being written
     - block opens, or reset
     - 1
     - 14
   * - ``dfse_feeder``
     - block count and the previous block
     - a block other than the first opens, or reset
     - 1
     - 29
   * - ``dfse_feeder``
     - block number and dispatch event
     - block opens
     - 1
     - 25
   * - ``dfse_drain``
     - lost flags
     - block start, or reset
     - 1
     - 256
   * - ``dfse_drain``
     - block, tile and engine being drained
     - last beat of a block issued, or reset
     - 1
     - 15
   * - ``dfse_drain``
     - decision slot of each engine
     - last beat of a kept block issued, or reset
     - 1
     - 64
   * - ``dfse_drain``
     - buffer read address of one pair
     - beat issued to the pair
     - 4
     - 8
   * - ``dfse_drain``
     - one quarter of ``decision_data``
     - output beat, or reset
     - 4
     - 32
   * - ``dfse_decision_write``
     - one entry of a tile's write queue
     - write to the entry
     - 32
     - 73
   * - ``dfse_decision_write``
     - buffer output flops
     - read in the previous cycle
     - 8
     - 64

The flops left on the free-running clocks either load in every cycle (port and
pipeline stages, synchronizers, the feeder's slot choice and copies of the tiles'
status, the drain's read stages) or have no load condition shared by 8 flops
(state machines, counters, ENABLE and the sticky bits). The addresses of banks 1
to 3 are always equal, so synthesis keeps one set and a tile has 16 address
flops.

Floorplan and clock trees
-------------------------

Tile
~~~~

The tile is a rectangle of 187.92 x 95.04 um (1.98:1) with a core of
185.76 x 92.88 um, which the frozen RTL's synthesized cells (10,001 um2)
fill to 58.0% at the start. The first outline was set from the first
synthesis, and the RTL grew after it, so the frozen tile started that outline
at 63.6%. Signals are routed on M1 to M5. The supply is M1 and M2 rails under
M5 straps at a 5.4 um pitch, and the M5 straps are the tile's power pins. The
west edge carries ``clk`` at its middle, then ``rst_n``, ``scan_*``,
``test_mode`` and ``coef_*`` on M4. The north edge carries ``dispatch_*``,
``rd_*``, ``wr_*`` and ``status_*`` on M5.

The tile's clock tree starts at its west-edge pin and is built by the clock
tree builder from buffers, with its wires on M4 and M5. The 34 clock gates are
leaves of the tree and their own small trees are balanced with the rest. The
tile's insertion delay at each corner is part of its timing views, and the top
balances its own flops against it.

Top
~~~

The top is 811.40 x 507.06 um (1.6:1, 411,430 um2), wide side north. Its
stack of tiles and banks is 2.07:1, so an outline of 1.5:1 would only add
34 um of empty band, and the top is set at 1.6:1. From north to south it
holds:

- a 15 um strip with the sample input flops under the sample pins and the
  decision output flops under the decision pins;
- the SRAM band in two rows of 84 um, each column holding the four sample banks
  of its north tile in row 1 and those of its south tile with the column's two
  decision buffers in row 2, banks in MY and R0 pairs facing a 20 um pin
  channel and the decision buffers stacked behind a 10 um channel;
- a band of about 115 um with each tile's read mux and each pair's decision
  write queue;
- four columns of two tiles at a pitch of 197.82 um, with 9.9 um channels;
- a 25 um west strip with the register block, the reset synchronizers, the
  clock entry and the scan ports.

Samples enter on M5 and decisions leave on M7, each in bit order from the west
corner, with both valids at the middle of the north edge. Signals are routed on
M1 to M7, and the supply mesh rises through M5, M6 and M7 to M8 and M9, with the
pins on M9. The top's M6 straps drop onto each tile's M5 straps.

The clock enters at the west edge at the height of the channel between the tile
rows. A trunk runs east in that channel as a balanced binary tree: one run from
the pin to the middle of the four taps, a split to the middle of each pair of
columns, and a split to the taps, one in the channel west of each tile column.
Each tap position feeds the clock pins of the column's two tiles, which are
reached at the middle of their west edges, and the trees of the column's top
flops. Those flops lie in three groups, each on a tree of its own that the
clock tree builder grows from its own tap buffer: the band along the north row
of tiles, the column channel beside the banks, and the bank band up to the north
strip. The registers on port paths, found from the ports through logic, hang on
a fourth tree per column, fed by repeaters up the column channel, so that they
are clocked within the port budgets' 5% of the period of their mean; one in the
band along the tiles stays on the band's tree. The column's ten SRAM clock pins
get a tree of fixed shape: repeaters up the column channel, a driver under the
SRAM band and a buffer beside each pin. The trees of all columns are balanced
to the slowest one's mean latency by delay buffers at their roots, so that on
the clock tree stage's estimate the SRAMs are clocked with the flops that write
and read them. The tiles hang on the trunk one buffer ahead of the trees, so
that each tile's insertion delay (about 290 to 430 ps at SS) stands against the
depth of the top's trees. ``pclk`` has a tree of its own
in the west strip.

Budgets
-------

Throughput
~~~~~~~~~~

With E engines per tile the block sustains ``8E x 512 / (576 + g)`` symbols per
cycle, g being the turnaround between two blocks of an engine. The engine starts
its next block three cycles after its last symbol (g = 3), so at E = 8 the
capacity is 56.6 symbols per cycle against the lane's 53.125. The bench's
full-rate workload keeps 56.5 symbols per cycle of decisions from blocks that
were not lost. Each engine receives a new block
every ``8E x 512 / 53.125`` = 617 cycles at the lane rate, so the turnaround
must stay under 41 cycles.

Latency
~~~~~~~

The FEC's deskew budget assumes that a decision leaves at most 640 cycles after
its sample enters. Latency is counted from the ``clk`` edge that samples beat 8k
to the edge that samples the first ``decision_valid`` of block k, and the first
decision of a block is the worst case.

=====================================================================  ======
Item                                                                   Cycles
=====================================================================  ======
Beat 8k to engine start: input flop, bank write, dispatch, first word  up to 19
read around the block's own write burst and the other engines' reads
Engine, symbol 0 to symbol 575                                         575
Engine pipeline, last decision, collector and tile write queue         up to 17
Top write queue, drain order, buffer read, output flops                6
Sum, first decision of a block, worst in the bench's latency run       617
=====================================================================  ======

The items are the largest seen in the bench's latency run, and the sum is its
``FIGURE latency_cycles``. That run offers the lane rate with one idle cycle
after every four or five valid beats (87 idle cycles in every 512, evenly
spread). The plan's first estimate was 599 cycles. The engine start waits up to
19 cycles because the tile's other engines compete for the banks right after
the block's own write burst, and the decision buffer read is pipelined in the
top (read flop, buffer output flop, output flop) to keep the long read path off
one cycle.

The bound holds with the input at the lane rate, its idle cycles spread (no run
of more than six valid beats between idle cycles) and no lost block. If the
idle cycles bunch, for example 850 valid beats in a row, blocks k and k+64
arrive 512 cycles apart while an engine takes 579 cycles a block, and block
k+64 starts up to 67 cycles late. The latency run fed 850 valid beats in every
1,024 cycles (``+test=latency +burst_valid=850 +burst_period=1024
+beats=12288``) reaches 685 cycles, so the bound is stated for spread idle
cycles only.

Engine loop
~~~~~~~~~~~

The add-compare-select is about 16 gate levels after the metric registers
(9-bit add, modulo compare, decode, select), about 780 ps at the slow corner in
LVT with the 5% derate against 970 ps (1 ns less 30 ps of uncertainty). The
branch metric stage of cycle n is about 21 levels and is the tighter path. It
may use SLVT cells within the cap of 28% of cells.

Other one-cycle paths: the sample write trunk from the north flops to eight
banks (up to 650 um), the bank read through the top's mux into a tile, and the
decision buffer read to the output flops.

Size and area
~~~~~~~~~~~~~

The engine was estimated at 3,700 to 4,600 cells, and the planned size at
about 28,000 cells a tile and 16,000 of the top's own, 240,000 in all. The
frozen design is about 790,000 placed cells: eight tiles of 85,446 synthesized
cells (about 92,000 placed) and about 55,000 of the top's own. The planned size
is corrected to that figure, for two reasons. The engine's logic alone is
6,358 cells, and synthesis for delay at 1.0 GHz roughly doubles it, so a tile
is about three times its estimate. E is 8, the smallest allowed value, so no
choice of E brings the design nearer the plan. The sign-off cell ceilings of
56,000 a tile and 32,000 for the top stay as they are, and the design is
neither padded nor cut to meet a size.

A tile's synthesized cells take 10,001 um2, which sets its core at 58%
utilization (Tile above). The SRAMs take 50,560 um2.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% limit is shared as 2.0% for the top
and 1.0% for the tile. The IR analysis takes 5 mW for each 256x128 SRAM and
3 mW for each 256x64 SRAM.

Top grid
^^^^^^^^

The top's share covers the grid from its M9 pins down to each tile's M5 pins.
A tile draws 35.3 mW, which is 50.4 mA on each supply net at 0.7 V, through 35
M5 pins a net, so 1.44 mA a pin. The grid analysis draws a hardened block's
current at the middle of each of its supply pins, so a tile's whole current
enters the top's grid along one line across the middle of the tile. The grid
over each tile is laid out around that line, and the rest of the die keeps the
mesh that feeds the top's rows and SRAMs.

=====  ===============================================  ===================
Layer  Over each tile                                   Elsewhere
=====  ===============================================  ===================
M6     0.288 um at 5.4 um, one pair straddling the      0.288 um at 5.4 um
       middle of the tile's pins
M7     0.16 um at 5.4 um, one pair over each pin pair   0.544 um at 21.6 um
M8     0.9 um at 10.8 um, 1 um apart, one pair          1.6 um at 10.8 um
       straddling the middle of the tile's pins
M9     1.6 um at 5.4 um, 1 um apart, the top's supply   1.6 um at 5.4 um
       pins
=====  ===============================================  ===================

M6 and M7 carry signals, so their straps keep to about a tenth of the metal
(M6 10.7% as before, M7 5.9% over the tiles and 5.0% elsewhere). M8 and M9
carry only the supply. The grid script reads the pin positions and the pin
height from the tile's abstract, so the pairs follow the tile's outline.

Each pin's current rises through one stack of vias beside the point where it
is drawn. About 90% of it (1.3 mA) takes that stack and the rest runs along the
pin to the next M6 straps. With the platform's resistances (0.34 to 0.46 ohm
per square on M5 to M9, 6.3 to 11.8 ohm per cut) the stack of one pin is:

==========  ===========================================  ==========  ==============
Element     Arithmetic                                   Estimate    Analysis
==========  ===========================================  ==========  ==============
M5 pin      0.19 um of 0.12 um M5, 0.74 ohm, 1.3 mA      1.0 mV      merged into
                                                                     the via
V5          16 cuts, 0.74 ohm, 1.3 mA                    1.0 mV      0.8 mV
V6          8 cuts, 1.03 ohm, 1.3 mA                     1.3 mV      1.1 mV
M7          0.5 um of 0.16 um M7, 1.25 ohm, 1.3 mA       1.6 mV      1.3 to 1.4 mV
V7          24 cuts, 0.34 ohm, 1.3 mA                    0.4 mV      0.4 to 0.5 mV
M8          0.9 um strap, 0.37 ohm/um, to the M9         0.5 mV      0.8 mV
            straps 3.8 um apart: 0.65 mA each way
            over 1.9 um, or at a tile's edge 1.3 mA      up to
            over up to 3.8 um                            1.8 mV
V8          112 cuts, 0.056 ohm, 1.3 mA                  0.1 mV      0.1 mV
Total       middle of a tile                             5.9 mV      4.5 mV (VDD)
            pin at a tile's edge                         up to       4.6 mV (VSS)
                                                         7.2 mV
==========  ===========================================  ==========  ==============

The arithmetic sends each pin's current through its own stack alone, so it
bounds the drop. In the analysis part of the current spreads into the
neighbouring rows and stacks.

The analysis figures are OpenROAD's, on the tile's outline of 187.92 x 95.04 um
with the top's own cells estimated at 160.6 mW spread evenly over the core
outside the macros. The worst drop is 0.65% (4.6 mV) in a tile and 0.58% in an
SRAM, against a design target of 1.3% (9.1 mV) that leaves room below the 2.0%
share for the sign-off's resistances and the placed cells. The pairs at the
middle are what brings the drop down: the same straps with the M6 and M8 pairs
half a pitch off drop 2.0%, and the previous grid, with 0.544 um M7 straps at
21.6 um and no pair lined up with the tiles, dropped 2.70%.

RTL freeze
----------

The RTL is frozen at commit 48fa2d0, whose design reached clock trees and
routing at both levels. From then on an RTL change needs a reason from a
report, a review or a failing test, and coverage of 90% of lines and branches
runs in CI beside the bench and the mutants.

Changes after the freeze, each with its reason:

=======  ==================================================  ==================================================
Commit   Change                                              Reason
=======  ==================================================  ==================================================
d265233  the column copies of the beat load every cycle      global route of the top: the ``beat_valid`` enable
         (``dfse_write_stage``); the beat flops change only  of the copies fanned out to 1,792 flops and gave
         on a new beat, so each copy holds the same word     the worst path, -288 ps at SS (record of the
         as before from the cycle after the beat             top's routing, run 18)
c6877ff  clock gates on the top's registers that hold        the design review's finding that the top has no
         between loads, 96 gates over 6,620 of the 7,200     clock gates
         flops (see Clock gates); the column copies of the
         beat load on ``beat_valid`` again, through one
         gate per column, so that the enable reaches four
         gate pins instead of the 1,792 flops of d265233
bf2fa5d  a gate for each word of a column's copy of the      review finding C2 (design review): with one gate
         beat, four a column, 112 flops each                 a column, the copy's flops could not share a
                                                             clock tree with the two banks that each word
                                                             writes
dcb07e0  the tiles take the synchronized core reset and the  a failing test: a pulse on ``rst_n`` that one edge
         top's own logic keeps its reset one edge longer     samples low reset the top one edge before the
         (``dfse``); the register block acknowledges         tiles, and a decision write queue counted a last
         without a copy a status request still raised when   word of the old stream, so a later block left with
         ``presetn`` ends (``dfse_regs``)                    a stale beat 7; the first snapshot after
                                                             ``presetn`` was one from before the reset (run
                                                             record core_reset_pulse)
=======  ==================================================  ==================================================
