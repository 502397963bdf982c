Matlock-DFSE interface
======================

``dfse`` takes equalized samples and returns PAM4 decisions at its north edge,
and is configured through an APB port on its west edge. Its eight tiles,
``dfse_tile``, each hold E = ``ENGINES_PER_TILE`` engines (8 in this design)
and reach the top only through the tile ports given at the end of this
chapter. How the stream is decoded is given in the specification. A cycle is a
``clk`` cycle unless ``pclk`` is named, an edge is a rising edge, and a signal
is sampled by the edge at the end of the cycle in which it is driven.

Top ports
---------

=================  ===  =====  =====  ================================================
Port               Dir  Width  Edge   Function
=================  ===  =====  =====  ================================================
clk                in   1      west   core clock, 1.0 GHz
rst_n              in   1      west   core reset, active low, asynchronous to clk
pclk               in   1      west   APB clock, 100 MHz, asynchronous to clk
presetn            in   1      west   APB reset, active low, asynchronous to pclk
sample_valid       in   1      north  a beat is on sample_data in this cycle
sample_data        in   448    north  sample s in bits 7s+6:7s, sample 0 first in time
decision_valid     out  1      north  a beat is on decision_data in this cycle
decision_data      out  128    north  decision s in bits 2s+1:2s, decision 0 first
apb_psel           in   1      west   APB select
apb_penable        in   1      west   APB enable
apb_pwrite         in   1      west   APB write
apb_paddr          in   12     west   APB byte address, bits 11:2 decoded
apb_pwdata         in   32     west   APB write data, bits 15:0 used
apb_prdata         out  32     west   APB read data, bits 31:16 always 0
apb_pready         out  1      west   APB ready
apb_pslverr        out  1      west   APB error
scan_en            in   1      west   scan shift enable, 0 in func
test_mode          in   1      west   bypasses the reset synchronizers, 0 in func
scan_in            in   35     west   scan chain inputs
scan_out           out  35     west   scan chain outputs
=================  ===  =====  =====  ================================================

Samples and decisions are in bit order from the west corner of the north edge,
samples on M5 and decisions on M7. There are no pins on the south and east
edges. The scan chains exist only in the netlist after scan stitching, so in
the RTL ``scan_out`` is 0. The tile chains reach ``scan_in`` and ``scan_out``
only while ``scan_en`` is 1.

The port budgets in func are 400 ps of input delay on ``sample_*`` and 450 ps
of output delay on ``decision_*`` against ``clk``, and 5 ns of input and output
delay on ``apb_*`` against ``pclk``.

Sample port
~~~~~~~~~~~

The sample port has no back-pressure. The beat on ``sample_data`` is registered
at the edge that samples ``sample_valid`` high, and the feeder takes or drops
it in the next cycle. Once the stream runs, every beat is taken. Before that, a
beat is taken only when the core is configured and sees ENABLE set, and it is
then beat 0. Every other beat is dropped without a trace, among them every beat
while ``rst_n`` is asserted and until a commit has landed after it.

ENABLE reaches the feeder through a two-flop synchronizer. The first beat that
sees it is the one sampled at the second ``clk`` edge after the ``pclk`` edge
that completes the CTRL write, or at the third when those two edges fall too
close together. The first COMMIT after a core reset lands in the same way, and
the first beat that sees the core configured is the one sampled at the 11th
``clk`` edge after the ``pclk`` edge that completes the COMMIT transfer, or at
the 12th. STATUS.CONFIGURED shows the landing later than that, so a stream
started after CONFIGURED reads 1 and ENABLE has been written begins with its
first beat.

Every accepted COMMIT lands in the same way, at the 11th or 12th ``clk`` edge
after its completing ``pclk`` edge, unless it waits for the end of a core reset
or, after ``presetn``, behind an earlier switch. A block whose beat 8k-1 is
sampled at the 11th edge or later is dispatched after the landing and can be
named in SWITCH_BLOCK without LATE.

Decision port
~~~~~~~~~~~~~

Blocks leave in the order k = 0, 1, 2 and so on, each as eight beats in
consecutive cycles with ``decision_valid`` high. Beat i of block k carries
decisions 64i to 64i+63. The next block can follow in the next cycle. Between
blocks ``decision_valid`` is low and ``decision_data`` holds its last value. A
block leaves only after its trailing beat 8k+8 has been taken at the sample
port, so blocks wait while the input stops. A lost block leaves as eight beats
of zeros. The port has no back-pressure.

``rst_n`` clears ``decision_valid`` and ``decision_data`` to 0 at the second edge
after the first one that samples it low (see Resets).

APB port
~~~~~~~~

The APB port follows APB3 on ``pclk``. A transfer has a setup cycle
(``apb_psel`` high, ``apb_penable`` low) and one or more access cycles
(``apb_penable`` high), and it completes at the edge that ends the access cycle
in which ``apb_pready`` is high. ``apb_pready`` is high except around
``presetn`` (see Resets), so outside a reset every transfer completes after one
access cycle.

The register block samples the read value and the error at the edge that ends
the setup cycle (or the last access cycle with ``apb_pready`` low), and drives
them on ``apb_prdata`` and ``apb_pslverr`` in the completing cycle. A read
therefore returns the value that the register holds in that cycle, and a write
takes effect at the completing edge. ``apb_prdata`` is 0 in a write. Outside
the completing cycle both outputs carry no meaning.

A transfer to an address outside the register map, and a refused COMMIT,
complete with ``apb_pslverr`` high and change nothing, and an unmapped read
returns 0.

Registers
---------

All registers are 32 bits wide. Unused bits read 0 and ignore writes.

=======  ============  ======  ============================================
Offset   Name          Access  Fields
=======  ============  ======  ============================================
0x000    CTRL          RW      [0] ENABLE
0x004    STATUS        RO/W1C  [0] CONFIGURED (RO), [1] PENDING (RO),
                               [2] LATE (W1C), [3] LOST (W1C)
0x008    COMMIT        WO      [0] write 1 to commit, reads 0
0x00C    SWITCH_BLOCK  RW      [15:0] first block to use the next set
0x010    ACTIVE_BLOCK  RO      [15:0] block of the last switch
0x014    LOST_COUNT    RO      [15:0] lost blocks since the core reset
0x040    TAP0          RW      [7:0] precursor p, two's complement
0x044    TAP1 to TAP9  RW      [7:0] taps h1 to h9 at 0x044 + 4(i-1)
0x080    LEVEL0 to 3   RW      [7:0] L[0] to L[3] at 0x080 + 4i
=======  ============  ======  ============================================

Every other word address between 0x000 and 0xFFC is unmapped, 0x018 to 0x03C,
0x068 to 0x07C and 0x090 upwards among them. Reset values are 0. ``presetn``
resets every register in the table. ``rst_n`` resets none of them, although
CONFIGURED, ACTIVE_BLOCK and LOST_COUNT follow the core through the snapshot.
Writes to read-only fields are ignored and complete without error.

CTRL.ENABLE
   Starts the stream. The core samples it only until the stream has started,
   and afterwards clearing or setting it has no effect until the next core
   reset. Neither stops the stream nor restarts the block numbering.

STATUS.CONFIGURED
   A commit has landed in the core since its last reset (from the snapshot).

STATUS.PENDING
   Set from the edge that completes an accepted COMMIT until the core's
   acknowledge has been seen to fall. The core acknowledges once the switch has
   happened and no block uses the old coefficient slot. PENDING falls at most
   400 ns after the later of the switch and the point at which an engine
   finishes the last block that uses the old set. After ``presetn``, PENDING
   also reads 1 until the core has dropped the acknowledge of a handshake that
   the reset cut short.

STATUS.LATE
   Set when a switch came later than SWITCH_BLOCK because that block had already
   been dispatched when the load landed. Cleared by writing 1.

STATUS.LOST
   Set when LOST_COUNT changes to a value other than 0. Cleared by writing 1.

COMMIT
   A write with bit 0 set copies TAP0 to TAP9, LEVEL0 to LEVEL3 and
   SWITCH_BLOCK into the held set and raises the request to the core. It is
   refused with ``apb_pslverr`` when PENDING is set in its setup cycle, that is
   exactly when a read of STATUS set up in the same cycle would show PENDING. A
   write with bit 0 clear does nothing. The rules of the switch are given in
   the specification (Coefficient sets and start-up).

ACTIVE_BLOCK, LOST_COUNT
   From the snapshot. ACTIVE_BLOCK is the number of the block that first used
   the set of the last switch, 0 for a commit that landed before the stream
   started. LOST_COUNT counts a lost block when the feeder loses it, long before
   the drain sends its zeros, and wraps at 65536.

Status snapshot
~~~~~~~~~~~~~~~

CONFIGURED, ACTIVE_BLOCK and LOST_COUNT are read from a copy of the core's
status, which a four-phase handshake refreshes continuously, every 53 to 60
``clk`` cycles at the nominal clocks. Each refresh changes all three at one
``pclk`` edge. A read returns the core's state from at most 90 ns before its
setup cycle ended.

STATUS.LATE is set by a change of a toggle bit in the snapshot, and STATUS.LOST
by a change of LOST_COUNT to a value other than 0. The first snapshot after
``presetn`` and the first after a core reset set neither bit. A snapshot that
still waits for its acknowledge when ``presetn`` ends is dropped unread, and
the register block copies the next one. Between
``presetn`` and the first snapshot after it, CONFIGURED, ACTIVE_BLOCK and
LOST_COUNT read 0. Between a core reset and the first snapshot after it, they
still show the core's state from before the reset. Either first snapshot
arrives within 100 ns after the reset ends.

Resets
------

Both reset pins pass two flops in their own clock domain, and every reset in
the design is synchronous. A reset therefore takes effect at the second edge
after the first one that samples its pin low. ``presetn`` is last applied at
the second edge that samples it high, and ``rst_n`` at the third. In
``test_mode`` the pins act directly.

``rst_n`` alone
   Let s be the first ``clk`` edge that samples ``rst_n`` low and e the last,
   which may be the same edge. The feeder, the drain, the core side of both
   handshakes and both coefficient slots are reset at edges s + 2 to e + 3.
   Each tile takes the reset through one more flop and is reset at edges
   s + 3 to e + 3, so the top's logic is in reset at every edge at which a
   tile is. A pulse that only one or two edges sample low is therefore a full
   core reset with the same outcome as a longer one, and a pulse that no edge
   samples has no effect. ``decision_valid`` and ``decision_data`` are 0 from
   edge s + 2, and beats that leave before it are decisions of the stream in
   progress. Blocks in flight are discarded. The
   register block keeps its values and answers without wait cycles throughout.
   STATUS.CONFIGURED reads 0 from the first snapshot after the reset. Software
   commits again, and the stream restarts at beat 0 with the first valid beat
   after that commit has landed while ENABLE is set. A commit request that is
   still raised when the reset ends is served as a new one, so in that case the
   stream restarts without a further COMMIT. The first beat that sees the core
   configured is then the one sampled at the 9th ``clk`` edge after the last
   edge at which the reset is applied (the 12th that samples ``rst_n`` high).

``presetn`` alone
   Every register in the table and the commit request are reset. The held set
   is not, so a core that is still capturing it sees stable data. ``apb_pready``
   falls at the third ``pclk`` edge that samples ``presetn`` low and rises at
   the third that samples it high, so a transfer set up in the first ``pclk``
   cycle after ``presetn`` rises waits two access cycles. A transfer that
   completes before ``apb_pready`` falls completes normally, and a write in it
   is then reset. A write that completes at the edge at which ``apb_pready``
   falls is reset at that edge and has no effect, so a COMMIT there is not
   served. The core keeps its coefficient slots and runs the stream on.
   Since ENABLE has no effect on a running stream, decisions continue
   unchanged and the block numbering goes on. Software restores the registers,
   and its next commit switches at the block that SWITCH_BLOCK names.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
memory or handshake, and the bench run (``+test``) or unit bench
(tests/unit) that checks it.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Case
     - Outcome
     - Checked by
   * - COMMIT while PENDING is set
     - Refused with ``apb_pslverr``. The held set, the request and the pending
       switch are unchanged.
     - ``commit`` (two refused commits, then decisions with the first set),
       ``retry``, ``block_numbers``
   * - COMMIT set up in the cycle in which PENDING falls
     - Refused exactly when a read of STATUS set up in the same cycle shows
       PENDING, accepted otherwise.
     - ``dfse_regs_tb`` (COMMIT swept over the fall of PENDING)
   * - Write to a TAP or LEVEL register while PENDING is set
     - The register takes the value and reads it back. The pending switch
       keeps the held set.
     - ``commit`` (TAP0 read back, decisions with the first set)
   * - Write to SWITCH_BLOCK while PENDING is set
     - The register takes the value and reads it back. The pending switch
       keeps the block of its own COMMIT.
     - ``commit`` (SWITCH_BLOCK read back, ACTIVE_BLOCK shows the first block)
   * - Write to CTRL while PENDING is set
     - ENABLE takes the value. The pending switch is unchanged, and a running
       stream goes on.
     - ``commit`` (ENABLE cleared before the switch), ``apb_reset`` (ENABLE
       set before the switch)
   * - W1C of LATE or LOST completing at the edge at which a snapshot sets the
       bit
     - The set wins and the bit stays 1. A W1C one edge later clears it.
     - ``dfse_regs_tb`` (W1C swept over a LATE event, W1C at a LOST event)
   * - Read of STATUS, ACTIVE_BLOCK or LOST_COUNT while a snapshot arrives
     - The read returns the value held in its setup cycle, whole. A snapshot
       taken at the edge that ends the setup cycle is seen by the next read.
     - ``dfse_regs_tb`` (read swept over a snapshot), ``commit`` (ACTIVE_BLOCK
       read back to back across a switch), ``workload`` (LOST_COUNT read back
       to back while blocks are lost)
   * - Load of a commit landing in the cycle in which the named block is
       dispatched
     - The block counts as dispatched. The switch comes at the next block and
       sets LATE, and ACTIVE_BLOCK shows that block. Whether a COMMIT made
       shortly before the named block lands before or after it is free, and
       software follows ACTIVE_BLOCK and LATE.
     - ``dfse_wrap_tb`` (landing swept over eight cycles around a dispatch),
       ``commit`` (late switch)
   * - COMMIT after a switch while blocks dispatched before it still run
     - Refused until no running or queued block uses the old slot.
     - ``retry``
   * - COMMIT naming a block while the input has stopped before it
     - PENDING stays set until that block is dispatched or a core reset ends
       the stream.
     - ``block_numbers``
   * - Valid beat sampled at the second ``clk`` edge after the ``pclk`` edge
       that completes the CTRL write that sets ENABLE (the 11th after the one
       that completes the first COMMIT after a core reset), whichever of the
       two comes later
     - Free. The beat is dropped or becomes beat 0. Beats sampled earlier are
       dropped and later ones taken.
     - ``ties`` (beats before ENABLE dropped, the stream after it taken from
       beat 0)
   * - Feeder write and tile read on one sample bank in one cycle
     - The write goes ahead. The read is refused (``rd_data_valid`` low in the
       next cycle), and the tile sends it again later.
     - ``latency``, ``workload`` (about 950 and 6,900 refused reads, every
       decision checked)
   * - Engines of one tile that need a sample word in the same cycle
     - The tile sends one request a cycle. The order between engines is free
       (the tile's arbiter takes them in turn), and each engine receives its
       own words in stream order.
     - ``latency`` (eight engines a tile, every decision checked, latency at
       most 640 cycles)
   * - Block arriving for an engine whose sample slot has been released in the
       last three cycles
     - Free. The feeder sees ``status_sample_busy`` three cycles late, so the
       block is kept in that slot or lost.
     - ``workload`` (lost blocks leave as zeros and are counted, kept blocks
       checked)
   * - Engines of one tile with a decision word in the same cycle
     - The tile sends one word a cycle. The order between engines is free, and
       each word carries its own address.
     - ``latency``, ``workload`` (every decision checked)
   * - Words of the two tiles of a pair for one decision buffer in one cycle
     - One is written and the other waits in its tile's queue. The tiles take
       turns, so neither gets more than a queue of four words ahead.
     - ``dfse_decision_write_tb`` (both tiles on one buffer, largest lead
       checked), ``latency``
   * - Drain read and queued write on one decision buffer in one cycle
     - The read goes ahead and the write waits. The drain reads both buffers
       of the pair, so neither is written in that cycle.
     - ``dfse_decision_write_tb`` (drain reads every cycle, every read
       checked), ``workload``
   * - Word in flight when the write queue lowers ``wr_ready``
     - Taken. The queue keeps room for the two words that can follow a high
       ``wr_ready``, so it takes at most four words while nothing drains.
     - ``dfse_decision_write_tb`` (at most four words taken while the drain
       holds the buffers, none lost)
   * - Drain reaching a lost block
     - It waits until the block's trailing beat has been taken and sends
       eight beats of zeros. It reads no buffer and sends no ``wr_free``, so
       the engine's decision slots are unchanged.
     - ``workload`` (zeros after the trailing beat, kept blocks checked,
       LOST_COUNT and LOST)
   * - APB transfer set up in the first ``pclk`` cycle after ``presetn`` rises
     - Held for two access cycles, then completes on the reset values.
     - ``apb_reset`` (write set up in that cycle, read back, and a read held
       across ``presetn``)
   * - Valid beat in the first cycle after ``presetn`` rises
     - Taken as the next beat of the running stream, since ``presetn`` does
       not reach the sample side.
     - ``apb_reset`` (a beat in that cycle at each of five ``presetn``
       pulses, every decision checked)
   * - APB transfer set up in the first ``pclk`` cycle after ``rst_n`` rises
     - Completes without wait cycles on the values kept through the reset. A
       COMMIT is accepted and applies from block 0.
     - ``core_reset`` (read of CTRL, and a COMMIT, set up in that cycle)
   * - Valid beat in the first cycle after ``rst_n`` rises
     - Dropped, since the core is unconfigured until a commit lands.
     - ``core_reset``
   * - Commit request still raised when ``rst_n`` ends
     - Served as a new request. The core loads the held set and applies it
       from block 0.
     - ``core_reset``, ``block_numbers``
   * - ``presetn`` while the core captures the held set, loads it or waits
       for the named block
     - The core finishes the load and the switch with the held set, which has
       no reset, and raises no acknowledge.
     - ``apb_reset``
   * - COMMIT after ``presetn`` while the switch of an earlier commit still
       waits for its block
     - Accepted. The core serves it after the earlier switch, so each switch
       keeps its own set and block.
     - ``apb_reset``
   * - ``rst_n`` while decisions leave
     - ``decision_valid`` and ``decision_data`` are 0 from the second edge
       after the first one that samples ``rst_n`` low. Beats before that edge
       are decisions of the stream in progress.
     - ``core_reset`` (two resets in the middle of a block's beats)
   * - ``rst_n`` pulse that one ``clk`` edge samples low while decisions leave
     - A full core reset. Every decision of the next stream is right, also
       where a tile's last decision word of the old stream met the reset.
     - ``reset_pulse`` (24 such pulses over 24 consecutive cycles, each
       followed by 128 checked blocks)
   * - Status request still raised when ``presetn`` ends, its snapshot taken
       before or during the reset
     - Acknowledged without a copy. Reads return 0 until the next snapshot,
       which sets neither LATE nor LOST and arrives within 100 ns after
       ``presetn`` rises.
     - ``apb_reset`` (a switch and a late switch during ``presetn``, reads
       from the first ``pclk`` cycle after it), ``dfse_regs_tb``
   * - First COMMIT after a core reset, with ENABLE set and any SWITCH_BLOCK
     - Switches at once and applies from block 0, without LATE.
     - ``core_reset``, ``slots``
   * - COMMIT after ``presetn`` alone while the stream runs
     - Switches at SWITCH_BLOCK by the modulo rule, whatever ENABLE holds.
     - ``apb_reset``
   * - SWITCH_BLOCK named across the wrap of the block number
     - Compared modulo 65536, so a block up to 32767 ahead is taken as ahead.
     - ``block_numbers``, ``dfse_wrap_tb``

Tile ports
----------

Every tile port is registered inside the tile. Inputs are taken into flops at
the port, and outputs are driven from flops.

=====================  ===  =====  =====  ===========================================
Port                   Dir  Width  Edge   Function
=====================  ===  =====  =====  ===========================================
clk                    in   1      west   core clock
rst_n                  in   1      west   synchronized core reset, active low
scan_en                in   1      west   scan shift enable, test enable of the gates
test_mode              in   1      west   bypasses the reset port register
scan_in, scan_out      in,  4      west   scan chains, stitched by the flow (0 in
                       out                the RTL)
coef_valid             in   1      west   load coef_data into slot coef_slot
coef_slot              in   1      west   coefficient slot to load
coef_data              in   112    west   byte 0 p, bytes 1 to 9 h1 to h9, bytes
                                          10 to 13 L[0] to L[3]
dispatch_valid         in   1      north  a block is dispatched
dispatch_engine        in   4      north  engine of the block
dispatch_sample_slot   in   1      north  sample slot of the block
dispatch_coef_slot     in   1      north  coefficient slot of the block
dispatch_first         in   1      north  first block after the stream starts, whose
                                          warm-up words are zeros and whose beat 0
                                          is already written
dispatch_beat          in   1      north  one more beat of the newest dispatched
                                          block has been written
rd_valid               out  1      north  sample read request
rd_bank                out  2      north  bank of the request
rd_addr                out  8      north  address of the request, 9(2e + s) + slot
                                          index
rd_data                in   112    north  read data, bits 111:0 of the bank word
rd_data_valid          in   1      north  the request of the previous cycle was
                                          served
wr_valid               out  1      north  decision word
wr_odd                 out  1      north  0 buffer 2p, 1 buffer 2p+1
wr_addr                out  7      north  16e + 8s + slot index, within the tile's
                                          half (s the engine's decision slot)
wr_data                out  64     north  decision word
wr_last                out  1      north  last word of the block (word 15)
wr_ready               in   1      north  the top's write queue has room
wr_free                in   1      north  the drain has finished an engine's oldest
                                          block
wr_free_engine         in   4      north  engine whose decision slot is free
status_sample_busy     out  2E     north  bit 2e+s set while sample slot s of engine
                                          e is busy
status_coef_busy       out  2      north  coefficient slot in use by a running or
                                          queued block
=====================  ===  =====  =====  ===========================================

Tile interface timing
~~~~~~~~~~~~~~~~~~~~~

Times are in cycles at the tile's ports.

Reset
   ``rst_n`` comes from the top's synchronizer and passes one more flop in the
   tile, so the tile's logic is reset one edge after the top's. The top holds
   its own logic in reset one edge longer than the port, so both leave the
   reset at the same edge. In ``test_mode`` the port acts directly.

Dispatch
   ``dispatch_engine``, ``dispatch_sample_slot``, ``dispatch_coef_slot`` and
   ``dispatch_first`` are common to all tiles and hold from one dispatch to the
   next, and ``dispatch_valid`` and ``dispatch_beat`` are sent to each tile
   alone. ``dispatch_valid`` is a one-cycle pulse, sent after the block's
   warm-up words have been written. It sets the block's beat count to 1, or to
   2 with ``dispatch_first``. Each ``dispatch_beat`` pulse adds 1 to the beat
   count of the tile's newest dispatched block, after that beat's words have
   been written. Stream word w of the block may be read once the beat count is
   at least 1 for w = 0 to 2, 2 + i for w = 3 + 4i + q, and 10 for w = 35. The
   top never sends a dispatch and a beat pulse to one tile in the same cycle.
   If it did, the tile would drop the beat.

Sample read
   A request at the ports in cycle c is answered in cycle c+1 with
   ``rd_data_valid`` and ``rd_data``. If ``rd_data_valid`` is low, the request
   was refused because the feeder wrote that bank in cycle c, and the tile
   sends it again later. The tile sends at most one request a cycle and never
   a second request for a word whose answer is still due.

Decision write
   A word is transferred in each cycle in which ``wr_valid`` is high.
   ``wr_ready`` comes from a flop of the top. The tile may present a word in
   cycle c+2 only if ``wr_ready`` was high in cycle c, one word for each such
   cycle. The top's write queue for each tile holds four words and takes the
   words in flight when it lowers ``wr_ready``. Words of one tile are written
   in the order sent. When the word with ``wr_last`` has been written, the
   block is complete.

Decision slot release
   ``wr_free`` is a one-cycle pulse in the cycle after the drain's read of the
   last beat of the engine's oldest undrained block, and frees that block's
   decision slot. An engine fills its two slots alternately and never writes a
   word into a slot that has not been freed. Lost blocks take no slot and give
   no ``wr_free``.

Coefficients
   ``coef_valid`` is a one-cycle pulse, with ``coef_slot`` and ``coef_data``
   valid in the same cycle. The slot's derived constants are ready from the
   second cycle after it. The core never loads a slot that a running or queued
   block uses, as ``status_coef_busy`` shows.

Status
   ``status_sample_busy`` bit 2e+s rises two cycles after the
   ``dispatch_valid`` that fills slot s of engine e, and falls two cycles after
   the ``rd_data_valid`` that delivers the slot's last word (w = 35).
   ``status_coef_busy`` bit c rises two cycles after a dispatch that names slot
   c and stays set while a running or queued block uses that slot. The top
   judges both late and only in the safe direction, so a late view can delay a
   load or lose a block but never overwrite a slot in use.
