Top global and detailed routing
===============================

The top was routed from the clock tree database of the fourth clock tree run
(``dfse_cts.rst``, commit 56f84d8's scripts on the RTL of 48fa2d0), with the
routed tile's views (``dfse_tile_route.rst``).

Global route
------------

Global routing on M2 to M7 converged with no overflow after 12 extra iterations
(10.8 minutes, 11.6% of the derated resources in use)::

    Total         34815699       4021600           11.55%             0 /  0 /  0

The timing on the global route's parasitics was far worse than the clock tree
stage's estimate::

    worst slack max -287.99
    worst slack min -227.16
    tns max -91445.47

The repair that follows in the stage (repair_design, then setup and hold) stood
at its first iteration over 70,818 nets for 17 minutes, in two runs, and was
stopped. The route went on without it (``GROUTE_REPAIR=0``, commit 5a46968),
so the routed top carries these misses.

The worst paths fall in four groups, each with a cause that the next runs must
take up:

==========================================================  ==========  ====================================================
Path                                                        Slack       Cause
==========================================================  ==========  ====================================================
``beat_valid_reg`` to the column copies of the beat          -288.0 ps   the copies load on ``beat_valid``, an enable that
(``g_tile[2].u_sample_read.g_bank[1].u_bank.write_data``)               fans out to 1,792 flops in four columns; the copies
                                                                        can load every cycle, since the beat flops hold
sample bank read into the tile (``u_ram`` to ``rd_data``)   -245.8 ps   the bank, the read mux and the wire over the north
                                                                        tile share one cycle with the tile's input
``rst_n`` to ``u_reset_sync_core.capture_reg``              -167.8 ps   the input delay stood at the tree's mean arrival
                                                                        (fixed in the constraints, a90594b)
sample pins to their input flops, hold at FF                -227.2 ps   the flops of the east end are clocked far after the
                                                                        tree's mean arrival (the top's tree spreads from
                                                                        755 to 1,278 ps at SS on its estimates)
==========================================================  ==========  ====================================================

Detailed route and extraction
-----------------------------

Detailed routing took 58 minutes on six threads with a peak of 17 GB, and ended
with no violation::

    [INFO DRT-0199]   Number of violations = 13414.
    [INFO DRT-0199]   Number of violations = 1358.
    [INFO DRT-0199]   Number of violations = 406.
    [INFO DRT-0199]   Number of violations = 0.

The fill step then put fillers on every free site of the core, which is 4.5%
used outside the macros, so the routed database grew from 183 MB to 1.35 GB.

On extracted parasitics (``final.tcl``) the top misses both corners::

    worst slack max -263.17
    worst slack min -195.51
    tns max -51155.59

==================================================  ==========  ===================================
Path                                                Slack       Group
==================================================  ==========  ===================================
``g_tile[0].u_sample_read.read_bank[0]_reg`` to     -263.2 ps   sample bank read into the tile
``g_tile[0].u_tile``
``beat_data[386]_reg`` to the column copy           -182.1 ps   beat into the column copies
``beat_valid_reg`` to column 3's copies, hold FF    -195.5 ps   the early half of column 3's tap
``sample_data[440]`` to its input flop, hold FF     -188.2 ps   input flops late against the mean
==================================================  ==========  ===================================

The clock skew report of the routed top gives 565.7 ps for setup and 538.4 ps
for hold, between the late flops of column 3's copies of the beat and the early
ones. 1,653 pins exceed the slew limit. The reader of the top's SPEF also warns
of pins of the SRAM clock leaf buffers it does not find (``clock_sram_3_leaf_6``),
which was not looked into.

A sign-off run of the timing group alone was started on the routed top at the
end of the pass. Of its six mode and corner sessions, func at FF and shift at SS
had finished when it was stopped, and func at FF gave the flow's own hold
figure::

    -0.1955   slack (VIOLATED)

No other check of the top's sign-off was run.

Second pass
-----------

The top was built again from synthesis with the RTL and scripts of d265233: the
column copies of the beat load every cycle, and the clock script fixes its own
buffers before the tree builder runs (``dfse_cts.rst``, fifth run). Global
routing was again left without its repair (``GROUTE_REPAIR=0``), so that a
routed top for the full sign-off run existed early, and a repair trial ran
beside it on the same clock tree database.

Global route took 13 minutes with no overflow (9.5% of the resources in use).
Its timing before repair is led by the sample bank read into the tile alone,
since the beat copies no longer appear and the hold miss at the copies shrank
with the whole taps::

    worst slack max -255.80
    worst slack min -45.53
    tns max -35924.39

The worst path is a gate sized for the placement's estimate, now driving a
long wire to the tile's pin (an AO21x1 of the read mux, 32.5 fF, 523 ps of
slew, 198 ps), and the bank's read flop clocked 155 ps after the tile's
flops (944 ps at SS against 468 ps at the tile's pin plus about 321 ps inside).

Detailed routing took 58 minutes on six threads with a peak of 10.8 GB and
ended with no violation (12,441, 1,118, 473, 6, 0). On extracted parasitics::

    worst slack max -184.69
    worst slack min -72.58
    tns max -8023.70

====================================================  =========  ================================
Path                                                  Slack      Group
====================================================  =========  ================================
``g_tile[0].u_sample_read.read_bank[0]_reg`` to       -184.7 ps  sample bank read into the tile
``g_tile[0].u_tile``
``g_tile[2].u_sample_read.g_bank[1].u_bank.u_ram``    -143.5 ps  the same, from the bank's data
to ``g_tile[2].u_tile``
``write_data[59]_reg`` to ``g_bank[2].u_bank.u_ram``  -72.6 ps   hold at FF into the bank's write
(tile 2), hold at FF                                             data
====================================================  =========  ================================

793 pins exceed the 320 ps slew limit, up to 646 ps, against 1,653 in the first
pass. The picture ``dfse_route.png`` is this routed top, drawn by the
image stage from its final database.

Repair at global route
----------------------

The trial showed why the stage's repair had seemed to stall. With progress
printed, ``repair_design`` went through the top's 61,154 nets at about 1,000 a
minute at first and 1,000 in two to four minutes later, having covered 22,000
after 14 minutes, so it was stopped. The setup repair alone, on the same global
routes, took the worst slack from -255.8 to -2.2 ps in 7 minutes (789 cells
resized, 36 buffers, 15 clones). The stage now leaves the electrical repair to
the clock tree stage at the top (commit d756ffa).

The hold repair that follows took 65 minutes and 2,124 buffers, most of them on
the banks' write data, address and write enable pins (from -45.5 ps to +1.4 ps
on its own estimate). Legalizing the new cells moved some up to 46.7 um, and
after the incremental global route closed, the database read::

    worst slack max -121.79
    worst slack min -36.95
    tns max -7180.30

The new worst setup paths include the feeder's ``busy_tile`` to
``choice_base`` (-88.6 ps) and ``position`` to the banks' write address
registers (-84.2 ps), which had met before the hold buffers went in. This
database was not routed: its detailed route was stopped so that the top's full
sign-off run could have the machine's memory, since two earlier sign-off runs of
the top were stopped by the kernel for memory at 18.6 and 21.9 GB.

Sign-off of the top
-------------------

The full sign-off run on the routed top of run 22 (checkout at b4dfdaf, with the
tile's views and GDS from before the tile's ECO) ran for 70 minutes and was
stopped in its DRC. The deck splits the top into 765 windows, of which it had
run 125 in 30 minutes (60,547 markers in them, not yet sorted into stock rules
and others), so the whole deck would have taken about three hours more. The
command itself held up to 34 GB in that run, and two earlier runs of it beside
other jobs had been stopped by the kernel for memory.

======================  ==========  ==============================================
Check                   Verdict     Note
======================  ==========  ==============================================
lock, size, structure,  PASS        structure with the APB bits that the interface
design, coverage,                   leaves unused listed
equiv, bench, gatesim,
rtl, placement,
mutants, power
grid                    FAIL        2,314 supply pins on no net, those of the
                                    1,157 clock buffers that the clock script
                                    marks dont_touch before global_connect
ir                      ERROR       the current of the same buffers cannot be
                                    counted
drc                     stopped     125 of 765 windows
======================  ==========  ==============================================

``global_connect`` skips an instance once it is dont_touch (ODB-0383). The
clock script now joins the supplies before it marks its buffers (commit
240063c), which was not yet run through the flow.

The remaining checks then ran on their own (``--only``, build/signoff/dfse_rest).
Routing, levels, goals, faults and record had not reported when this record was
written.

============  ==========  ======================================================
Check         Verdict     Note
============  ==========  ======================================================
lvs           PASS        traced from the GDS, 7 of 7 items
parasitics    PASS
corners       PASS
sdc           PASS
constrained   PASS
exceptions    PASS
slack         FAIL        setup -184.7 ps at SS (bank read into the tile), the
                          ``decision_data[1]`` output by 4.4 ps; hold -48.8 ps at
                          SS to -72.6 ps at FF at the banks' write data
electrical    FAIL        784 slew misses at SS; the 32 tile chain outputs leave
                          the top from their scan_en gates with no port buffer
clocks        FAIL        port registers up to 186 ps from their mean arrival;
                          261 ps of clock slew at TT on 4 pins
crossings     FAIL        the shift-mode entry for the resets: presetn matches no
                          crossing that an earlier entry has not taken, where the
                          full run had passed
============  ==========  ======================================================

Third pass
----------

The top was built again from its floorplan on the tile's views from after the
tile's ECO, with the scripts of 1943699 (layout settings as at that commit).
Four changes came from the second pass: the clock script joins the supplies
before it marks its buffers, the 32 tile scan outputs get port buffers after
``buffer_ports`` (which passes over outputs held constant by case analysis),
the registers on port paths get a clock tree of their own in each column, and
the global route stage repairs setup only, leaving hold and slew to later
stages.

The clock tree stage (run 26) found 578 registers on port paths and built four
port trees, whose means the padding brought within 27 ps of the others (886 to
913 ps at SS on the stage's estimate). The stage ended at -38.4 ps of setup
(TNS -302 ps) and +4.0 ps of hold, with 2.8% SLVT.

Global routing (run 27) converged with no overflow. Its setup repair stopped at
the first pass with ``GRT-0228`` (an edge usage of 65535, the router's count
run below zero) while buffer removal was on. The same repair without buffer
removal (``-skip_buffer_removal``, commit 1943699) ran through::

    before repair     worst slack max -189.36   worst slack min -61.81   tns max -48256.73
    after repair      -17.4 ps, 2 endpoints, 712 cells resized, 72 buffers, 16 clones
    after legalizing  worst slack max -152.74   worst slack min -58.23   tns max -2221.21

The worst path after legalization is the ``decision_data[6]`` output, whose
register stands at y 374 um, 111 um below its pin, behind a BUFx6f that drives
54.5 fF. The placer keeps the decision output registers beside the decision
buffers rather than in the north strip.

Detailed routing (run 28) took 52 minutes on eight threads with a peak of
17.0 GB and ended with no violation (1,898,940 um of wire, 583,855 vias). On
extracted parasitics::

    worst slack max -35.49
    worst slack min -94.55
    tns max -362.28

===================================================  ========  ================================
Path                                                 Slack     Group
===================================================  ========  ================================
``u_feeder.position[1]_reg`` to                      -35.5 ps  feeder position into the banks'
``g_tile[5].u_sample_read.write_addr[8]_reg``                  write address
``decision_data[6]_reg`` to ``decision_data[6]``     -27.6 ps  decision output
``g_tile[4]...g_bank[1].u_bank.write_data[70]_reg``  -94.5 ps  hold at FF into the bank's write
to its ``u_ram``                                               data (tile 4)
===================================================  ========  ================================

The sample bank read into the tile misses by 17.8 ps
(``g_tile[0].u_sample_read.read_bank[0]_reg``), against 184.7 ps in the second
pass. 725 pins exceed the 320 ps slew limit. The final and
GDS stages ran on this routed database.

ECO on the routed top
---------------------

The ECO stage that closes the tile (``eco.tcl``) was tried on the routed top
(run 29), with the top's displacement limit for legalization. Its first round made 26 threshold
swaps (setup +10.1 ps on the extraction), then repaired 953 slew misses with
2,031 buffers and 1,702 hold endpoints with 90 buffers, and read +11.1 ps of
setup and +5.0 ps of hold on its estimate. The 13,128 nets on new or changed
cells were routed again. Detailed routing fell from 35,364 to 63 violations in
ten iterations, and then stood at 63 for three more, all in the bank pin
channel of column 2 (x 395 um, y 442 to 447 um: shorts, end-of-line and spacing
on M2 to M4 among the new buffers and the banks' write data). It was stopped
after 80 minutes, and the top's final stage reads the routed database again.

Fourth pass: SRAM clocks and port registers (run 31, trial)
-----------------------------------------------------------

Run 28's sign-off timing shows where its hold miss comes from: the SRAM clock
of ``g_tile[4]...g_bank[1].u_bank.u_ram`` arrives 197 ps after the clock of
its write data register at SS (913 against 716 ps), 162 ps at TT and 140 ps at
FF, while the clock tree stage had balanced the SRAM trees to the taps' mean on
its placement estimate. Its output miss comes from ``decision_data[6]_reg``,
placed 296 um east and 124 um south of its pin: 94 of the 128 decision output
registers lay below the north strip that the plan gives them.

Run 31 (commit e3223f5, from global placement) tried three changes together:

- each SRAM clock pin on a buffer beside it, fed from the net that feeds the
  leaf buffer of most of the registers that write the SRAM, in place of the
  SRAM trees of fixed shape;
- after global placement, each register of a north-edge port and the buffers
  and inverters between it and its pin moved under the pin (110 ports moved,
  19 already near; the 448 sample inputs reach their registers through a load
  enable gate and were left where they were);
- a second slew repair after the clock tree stage's last legalization.

The placed top met timing (+2.0 ps, ideal clocks). The clock tree stage ended
at +0.6 ps of setup and -3.3 ps of hold, against -38.4 ps and +4.0 ps in run 26,
with 10,703 hold buffers (run 26: 8,454). Global routing converged with no
overflow, but::

    before repair     worst slack max -229.44   worst slack min -110.51   tns max -32330.69
    after repair      worst slack max -167.88   worst slack min  -81.19   tns max  -4100.70

against -152.7, -58.2 and -2,221 in run 27. Two causes show in its paths:

- The SRAM buffers stand 50 to 180 um from the buffers that feed them, since a
  bank's write registers lie spread over up to 15 leaves and away from its
  clock pin. On global routes the SRAM clock of ``g_tile[0]...g_bank[1]``
  arrives at 993 ps at SS, later than the flops, and hold at the banks' write
  address and data misses by 81.2 ps.
- ``u_drain.stage_beat_pair[0]_reg`` now reaches the 128 decision registers
  spread over the whole north edge: its paths to ``decision_data[17]_reg`` and
  the others miss by up to 167.9 ps after repair.

Run 31 was not routed, and the flow keeps run 28's SRAM trees and placement.
The hold miss at the banks needs an SRAM clock that is judged on routed
parasitics; the decision outputs need their registers near the pins and the
drain's control fanned out to them.

Fifth pass: three taps per column, routed (run 32)
--------------------------------------------------

Run 30's global route (three taps per column and the band's port register on
the band's tap, d612a20; -83.9 ps setup and -56.6 ps hold at global route) was
routed with the scripts of 75595db, whose flow it is: detailed routing took 47
minutes on eight threads with a peak of 17.2 GB and ended with no violation
(1,902,809 um of wire, 582,757 vias). On extracted parasitics, at the final
stage::

    worst slack max -54.89
    worst slack min -63.28
    tns max -124.57

against -35.5 ps, -94.5 ps and -362 ps in run 28. The worst setup path is the
sample bank read into the tile (``g_tile[6]...g_bank[1].u_bank.u_ram`` into
``g_tile[6].u_tile``, -54.9 ps, and ``g_tile[4].u_sample_read.read_bank[0]_reg``
at -44.7 ps); the twenty worst hold paths are the sample inputs into their
``beat_data`` registers (-63.3 ps), where run 28's were the banks' write data. 668 pins
exceed the slew limit (run 28: 725).

The sign-off command's slack and electrical checks on run 32 (--only slack,clocks,electrical, the
configuration of 75595db) read:

- setup -54.9 ps at SS, the sample bank read into ``g_tile[6].u_tile``, 6 of
  20,842 endpoints, TNS -0.12 ns; the outputs meet their budgets (run 28:
  -35.5 ps, 22 endpoints, and the ``decision_data[6]`` output at -32.3 ps);
- hold -33.5 ps at SS, -49.4 ps at TT and -58.4 ps at FF, all at the banks'
  write data (``g_tile[4]...g_bank[2]``), 1,094 endpoints at FF (run 28: -94.5
  ps, 1,248 endpoints);
- 656 slew misses at SS, 301 at TT and 239 at FF (run 28: 725, 355 and 282).
- clocks: the port registers within 61.1 ps of their mean at SS, 67 of 581
  over the 50 ps limit (run 28: 150.6 ps, 167), and 39 clock pins over the
  60 ps slew limit at TT, up to 161.6 ps at ``u_reset_sync_core.capture_reg``
  (run 28: 147 ps, 14 pins).

Run 32 is the better routed top on every figure but the worst setup path. It
has no whole sign-off run, so run 28 keeps the top's sign-off record.

Sixth pass: the top at the tile's 58% outline (runs 34 to 36, trials)
---------------------------------------------------------------------

The tile's outline grew to 187.92 x 95.04 um (``dfse_tile_rebuild.rst``), so
the top's die became 811.40 x 507.06 um and its bank pin channels were widened
to 20 um (``dfse_floorplan.rst``). These trials ran before the tile's final
views existed, on timing views written from the tile's clock tree stage with
placement parasitics (tile insertion 298.3 to 410.8 ps). Such views are not
built by make, so no figure here stands for the top. Each trial ran on four
threads from the stages named, with the scripts given in the run table.

Run 34 routed the script's own clock nets at double width and spacing and
added a report of each SRAM tree's delays, segment by segment, on the placement
estimate and on the first global routes (``clock_segments.rpt``). For the east
column::

    segment                      placement   global routes
    sram tap to drive input      198.7 ps    176.3 ps
    drive to leaf input          169.4       125.7
    leaf to SRAM clock pin       78 to 136   75 to 119
    SRAM pins, mean              935.0       836.8
    tap trees, mean              959.9       891.4

On global routes every tree came 60 to 100 ps earlier than on the placement
estimate, which uses the platform's 51 ohm/um for clock wires, and the SRAMs of
each column arrived 20 to 55 ps before the flop taps' means. Both estimates
agree on the shape of the tree. The leaf to pin segments are long wires, and at
FF they do not speed up as the buffered flop trees do: on global routes the
SRAM clock of ``g_tile[4]`` bank 1 came 73 ps after its write data register at
FF, and hold into the banks' write data missed by 29.8 ps. Setup read -228.4 ps
before repair and -168.2 ps after it (TNS -3.99 ns). The two worst groups::

    u_drain.stage_beat_pair[0]_reg -> decision_data[63]_reg     -168.2 ps
        wire48227 -> wire48226, 46.2 fF, 280.2 ps of wire delay
    g_tile[0].u_sample_read.read_bank[0]_reg -> g_tile[0].u_tile  -83.1 ps
        clone55267, 44.3 fF, 297.5 ps

Those paths lose most of their time in single wires of 200 to 300 um that the
global router left on M2 and M3, at about 40 ohm/um. 446 pins exceeded the
slew limit on global routes, mostly repair buffers and gates driving such wires.

Run 35 kept run 34's placement and rebuilt the tree with two changes: each SRAM
and the registers that write it alone (a write data register writes the same
bank of both tiles of its column, so two banks form a group) share one tree
under a leaf at their centroid, and repair_design buffers every net over 120 um
and aims 20% under the slew and capacitance limits. 4,252 registers joined 20
groups. The group trees were the slowest of all (950 to 1,035 ps against 636 to
767 ps for the flop taps), so every tree was padded to about 1,025 ps, about
120 ps more than in run 34. The SRAM clock pins came at about 1,086 ps, 50 ps
after their writers, and the bank read into ``g_tile[6]`` ended the clock tree
stage at -110.3 ps (run 34: -60.8 ps), with hold +1.9 ps. On its first global
routes it read -329.6 ps setup, -68.2 ps hold and TNS -64.0 ns, against
-228.4 ps and -38.5 ns for run 34 before repair, and it was stopped during the
repair.

Run 36 put run 35's script on the RTL with the top's clock gates (96 gates,
one per column on the copies of the beat). The script needed three fixes on
the way: the builder does not find gated nets whose names hold escaped
brackets (CTS-0056), so they are renamed; a column may hold no port register
once they sit behind gates; and the builder clones gates of large fanout, so a
clone counts with its original. The gated taps were deep: the north tap of
column 1 reached 1,051.6 ps before padding, and every tree was padded to about
1,046 ps. 34 port registers were trimmed, and the 578 port register clock pins
ended from 1,025.4 to 1,099.6 ps around a mean of 1,050.1 ps. The stage ended
at -154.0 ps setup (``u_reset_sync_core.held_reg`` into a clone of the
feeder's ``u_previous_gate``, the gate enables of review finding C3) and
-202.1 ps hold (``u_drain.stage_beat_pair[0]_reg`` into ``drain_slot[13]_reg``,
an ungated flop into a gated one, finding C4), after 991 hold buffers. Its
first global routes read -322.7 ps setup, -188.3 ps hold and TNS -32.1 ns, and
it was stopped during the repair.

What these trials settle, and what they leave open:

- The top's long wires need buffering and layer choice, not only slew repair:
  the 120 um limit (run 35) is in the flow, and its effect on global routes is
  not yet measured.
- SRAM trees that share a tree with their writers remove the FF skew between
  them, but the group trees as built are slow and raise every other tree's
  padding. A group tree needs its own fast feed, or the groups need to join
  the flop taps.
- The top's clock gates, as the RTL has them, miss setup at gate enables by up
  to 154 ps and hold between ungated and gated flops by up to 202 ps at the
  clock tree stage. Enables that arrive late (``opening``, the reset
  synchronizer's ``held``) need registering a cycle earlier or a D enable, and
  the gated branches' depth must match the ungated flops on each tap.
- No top was routed at the new outline, and the last routed top (run 28, on the
  179.28 um tile) keeps the top's sign-off record.

Seventh pass: clock gates on taps of their own (runs 38 and 39, trials)
-----------------------------------------------------------------------

Run 36 left the gated flops a gate and a subtree after the ungated flops on the
same tap: at the clock tree stage the hold report ran from
``u_drain.stage_beat_pair[0]_reg`` at 574.6 ps to the gated
``drain_slot[13]_reg`` at 1,013.3 ps, and the clock tree's latency spread over
783 ps at SS. The clock script now hangs every gate on ``clk`` that does not
write one SRAM group on a gate tap of its column, a fifth buffer on the trunk's
pair net. The gates are fixed before the tree builder runs, so that it does not
clone them (a clone moved to a far cluster had left the feeder's gate enable on
a 633 ps slew in run 36). A gate tap counts as its latest gate for the padding
of the trees, and every earlier gate is then padded at its clock pin until its
flops meet the mean of the trees.

Run 38 tried the script on run 36's placement and views. Every tree came to
about 1,222 ps at SS, the gated flops' means to 1,193.3 to 1,231.6 ps and the
578 port register clock pins to 1,194.6 to 1,231.3 ps. Setup was repaired to
-95.0 ps at ``sample_valid`` into a word gate of the sample input (review
finding C3), but hold at FF could not be repaired: the repair stopped at its
buffer limit (RSZ-0060) after 14,174 buffers with -113.3 ps left at the banks'
write data pins. That netlist's copies of the beat sat behind one gate for 448
flops in each column, which writes four banks and so hung on a gate tap, padded
at SS apart from the SRAM trees.

Run 39 ran from synthesis on the current RTL, where each gate of the copies
writes one SRAM group and joins its tree, with the tile's views from its
final database of run 33 (insertion 276.1 to 354.0 ps). It used the script
of 200303c without the checks of review findings G7 and G8::

    trunk latency at the taps of the four columns 407.5 407.0 406.5 405.9 ps
    before padding: taps 690.6 to 734.5, SRAM nets 881.8 to 936.1,
                    tiles 837.6 to 839.3, gate taps 780.3 to 1,081.5 ps
    after padding:  1,056.4 to 1,085.0 ps
    61 of 70 clock gates padded to 1068.5 ps, their flops' means now 1033.7 to 1084.5 ps
    0 port registers trimmed, 578 port register clock pins from 1052.2 to 1074.8 ps

The latest gate was a decision write queue entry of 73 flops (1,084.5 ps), so
one gate set the padding of the whole top (review finding G2). The clock tree
stage ended at -94.5 ps setup (TNS -2.33 ns) and +6.5 ps hold, after 6,261
hold buffers, against -154.0 ps and -202.1 ps in run 36. The worst setup
paths are now the bank read into the tiles, where the SRAM clock came 36 ps
after the mean and the read data reached ``g_tile[3].u_tile/rd_data[109]``
over a wire estimated at 232 ps with 701 ps of slew; ``sample_valid`` into the
word gates (-49.8 ps); and the feeder's ``running`` into the banks' write
address (-41.7 ps).

Run 39's first global routes, with no overflow, read -235.1 ps setup and
-20.8 ps hold before repair (TNS -23.2 ns). The worst paths were the bank read
into ``g_tile[2]``, the read address of a decision buffer (-168.9 ps) and
``decision_data[7]`` (-129.6 ps). The segment report shows the cause of the
first two: the SRAM clock pins of column 3 came from 1,036.4 to 1,281.6 ps,
those of the SRAM groups at the foot of their groups' trees, 130 to 200 ps
after each group's root, and the decision buffers, which sit on their own
leaves, early. The electrical repair that follows on global routes was still
in its first pass after 76 minutes and was stopped.

Run 40 gave every SRAM pin of a group a buffer of its own on its group's
root net, and then padded every SRAM pin that came before the mean of the
trees. The buffers were placed at the pins, over the macros, and the
legalizer moved them into free rows, so the SRAM pins spread from 939 to
1,214 ps and the clock tree stage ended at -122.7 ps. Run 41 placed those
buffers 3 um outside the nearest edge of the macro, beyond its halo::

    clock: 16 SRAM clock pins moved to the roots of their groups' trees
    clock: 20 of 40 SRAM clock pins padded, now 1043.7 to 1122.2 ps

Its clock tree stage ended at -86.1 ps setup and -5.9 ps hold (the feeder's
``running`` into the drain's ``beat_addr``), and its first global routes at
-193.5 ps and -17.7 ps, with no overflow. The SRAM pins of column 3 now lie
from 1,010.5 to 1,058.5 ps on global routes, against 1,036.4 to 1,281.6 ps in
run 39:

=================================  ===========  ===========
Global routes, before repair       Run 39       Run 41
=================================  ===========  ===========
Setup WNS, ps                      -235.1       -193.5
Setup TNS, ns                      -23.2        -23.4
Hold WNS, ps                       -20.8        -17.7
Column 3 SRAM clock pins, ps       1,036-1,282  1,011-1,059
=================================  ===========  ===========

The worst paths are still the bank read into the tiles, now from the
``read_bank`` registers, whose select fans out to the read multiplexers, as
well as from the SRAMs. They lose their time in small gates driving long
wires: on the worst, an OA21x2 drives 45.9 fF at 180 ps of slew, and the next
gate takes 304 ps. Such nets are what the electrical repair on global routes
is for, and that repair has not ended in any trial at this outline. Not run: the repair's result,
detailed routing, extraction and the sign-off of a top on this outline.

Clock gates left without a clock (runs 36 to 41)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's equivalence check, run alone on run 39's clock tree database
(``--only equiv``), failed::

    fail clocks: 1824 of 7200 registers' clocks and edges differ from the synthesised netlist:
      g_pair[0].u_decision_write.read_addr[0]_reg, ... and 1819 more

and its ir check, run alone on the same database, failed in the workload
simulation that gives it its activity, with every decision of every block
wrong. The registers named are the banks' write data of every column (16 x
112) and the decision buffers' read address (4 x 8). Their clock gates had no
clock: the clock script files a gate that joins an SRAM group under the group
as a one-element Tcl list, and the list's form of a name with escaped brackets
matched no group, so the gate was taken off the port's net and never put on a
tree. A count of the gates whose clock pin has no net::

    run 36   4 of 99 clock gates without a clock
    run 39  21 of 109
    run 40  21 of 109
    run 41  21 of 109

Run 38, on run 36's netlist, kept no database, so its gates were not counted.

Their flops had no clock arrival, so the timing of runs 36 and 38 to 41 leaves
out every path from and to them, among them the write data into the banks and
the decision buffers' read address. The figures of those runs stand for the
rest of the top only. The script now files the gate under the group itself
and stops when any sink taken off the port's net is left without a clock.

Run 42 ran the fixed script on run 39's placement. With the gates of the
copies and of the decision buffers' read address on their groups' trees, 20
groups formed instead of 8, and all 40 SRAM pins were moved and padded::

    clock: 20 SRAM groups share a tree with the 4272 registers that write them
    clock: 40 of 40 SRAM clock pins padded, now 1055.4 to 1080.0 ps
    clock: 578 port register clock pins from 1052.2 to 1074.8 ps, mean 1062.1 ps

Before repair the stage read -224.2 ps setup and -196.3 ps hold. The setup
repair ended at -92.6 ps, at a bank's ``write_reg``. The hold repair found
5,759 endpoints and stopped at its buffer limit after 14,141 buffers, with
-56.6 ps left at a scan input of the banks' write data registers, as in run
38. Once every gate is clocked, the group trees put the write data registers
far from the flops that feed them and from their scan neighbours, and the
structure does not close hold at the clock tree stage. This is the third
structure for the SRAM trees that has missed (leaf trees of fixed shape in
run 34, group trees in runs 35 to 39, and group trees with the SRAM pins on
buffers of their own in runs 40 to 42), and it stays open on the pending
list.


Eighth pass: SRAM groups balanced at their roots (runs 43 to 45)
-----------------------------------------------------------------

Run 43 ran the clock tree stage on run 39's placement and stopped it after the
tree, before any repair, to read the hold paths that run 42's repair had left.
Run 42's worst hold before repair (-196.3 ps at SS) was a scan step between two
SRAM groups of column 0: bank 3's write data registers at 808 ps and bank 1's at
1,105 ps. The script balanced a column's SRAM tree as one net, while its groups
hang on leaves at different distances from the column's driver, and one group's
gate sat 85 ps of wire from its leaf::

    run 42   SRAM nets before padding    1,005 to 1,063 ps (a column's mean)
    run 43a  groups before padding        904 to 1,117 ps (each group's mean)

Each group is now balanced at its own root, by its registers, with the SRAM
pins padded on their own afterwards. The next worst hold (-228.9 ps) was a
bank's ``write_reg``, a register without a gate on its group's tree, clocked a
gate and a subtree (300 ps) before the group's gated registers. Only clock
gates now join a group's tree, and the group's other registers hang on the
taps.

The groups still ended 962 to 1,078 ps after padding, against 1,091 to 1,117 ps
measured by the script. Two things moved them after the measurement: the
script set its nets' routing rule (double width and spacing) only at its end,
and the placement estimate reads the rule's width, which took the taps' flops
about 50 ps earlier and the groups' 30 to 110 ps earlier, unevenly; and the
delay buffers were legalized only after the script, away from where they had
been measured. The script now sets the rule before the trees are measured,
legalizes its buffers before every measurement, and pads in two passes::

    run 43d  groups after padding       1,033 to 1,058 ps
             SRAM clock pins            1,032.8 to 1,057.6 ps
             port register clock pins   1,021.6 to 1,063.3 ps, mean 1,044.8 ps
             worst hold before repair   -135.1 ps, at the sample inputs

With the rule set from the start, the trunk reads 352 ps at the taps instead of
407 ps.

Run 44 is the top from synthesis through the committed stages (make) with the
tile's views of run 37. Its clock tree stage formed 20 groups and ended::

    groups after padding       1,030.9 to 1,057.9 ps
    SRAM clock pins            1,031.0 to 1,055.1 ps
    port register clock pins   1,017.8 to 1,063.0 ps, mean 1,040.8 ps
    before repair              setup -254.2 ps, hold -140.2 ps (6,045 endpoints)

Its hold repair stopped at the buffer limit, 20% of the instances (14,159
buffers), with the hold TNS at -0.4 ns of -93.7 ns, and the stage stopped with
it (RSZ-0060). Most of those buffers serve the sample inputs: their capture
registers sit 1,040 ps down the tree and pay the 5% derate on it, against a
budget set at the mean arrival. The top's hold repair may now insert up to 30%
of the instance count. With that limit the stage ended at -70.6 ps setup and
-27.7 ps hold (14,673 hold buffers), the worst setup paths being ``sample_valid``
into the word gates (-70.6 ps), the feeder's ``running`` into a bank's write
address (-55.6 ps) and the bank read into ``g_tile[2]`` (-47.5 ps). The stage
ran again at eight threads when the Makefile's hashes for the top were split,
and the figures below are from that run.

Run 45 tried the electrical repair of the global route stage on run 41's
clock tree database. Run outside the incremental router, on global route
parasitics, it had not printed its first progress line after 18 minutes, since
the resizer reroutes each net that it changes on those parasitics in either
case. On the placement estimate with the wire load that extraction gives on
long nets (0.40 fF/um, as in the ECO stage) it took seconds, found 4,084 slew
misses and inserted 7,018 buffers, but setup on the routes fell from -193.5 to
-340.4 ps, at the bank read into the tiles, whose repeaters over the bank band
were legalized up to 69 um away. The repair is left out of the top's global
route stage, and its slews are left to the ECO stage's repair on the
extraction.

Run 44 went on through make with no repair on global routes. Its first
global routes had no overflow (8.9% of the resources in use, 8.5 minutes)
and read -188.1 ps setup (TNS -27.4 ns) and -54.9 ps hold, with 119 slew
misses. The worst setup path is the bank read into ``g_tile[2]``: the SRAM's
clock came at 1,144.6 ps, and its read data crossed the bank band through an
AO21x2 whose input wire took 273.6 ps. The worst hold path is a scan step from
column 2's bank 2 registers into column 3's (review finding B3).

Detailed routing of run 44 ran for 95 minutes on eight threads (peak 22.7 GB)
and ended its first pass with 19,123 violations::

    Viol/Layer     M2     M3     M4     M5     M6    (V2 to V6 and M7 fewer)
    eolKeepOut   2879    467    547    230     51
    Short        1321    407    382    446    339
    Rect Only     864    312   1083    804     29
    Metal Spacing 357    840    813    542     71
    Recheck      2059   1268    553    326    182

It then took 19 minutes for a fifth of its second pass, at 15,025, and was
stopped. Run 32, the last routed top without the routing rule on the clock
script's nets, ended clean in 47 minutes. The rule (double width and spacing)
was on all 1,045 of the script's nets, among them the links between stacked
pad buffers a row apart, and the layers' rectangle-only rule fails where a
wide wire meets a narrow pin. The rule now applies only to the script's nets
that span more than 20 um (run 46).

Run 46 repeated run 44 from its placement with the rule on the 112 script
nets that span more than 20 um. Its clock tree stage read as run 44's (-70.7 ps
setup, -27.7 ps hold, 14,680 hold buffers). Its first global routes, with no
overflow, read -311.8 ps setup and -55.6 ps hold, with 153 pins over a limit.
The bank read into ``g_tile[2]`` is again the worst path: an AO21x1 drives
46.3 fF with 392.5 ps of slew, and the next gate takes 355.0 ps on its long
input wire. Its detailed routing stood at 5,105 violations a fifth into its
first pass, close to run 44's 5,447 at that point, so the rule on the clock
nets is not the main cause of the violations.

Run 46's first pass stood at 10,512 violations halfway, against run 44's
11,376. Its clock tree stage had put its 14,682 hold buffers mostly in the
bank band, up to 1,312 in one 100 um square, around the banks' data pins,
which need 50 ps of hold and were clocked at the mean of the trees. Run 47
(trial, from the same placement) clocks the SRAMs 60 ps ahead of the flops,
with the groups' registers balanced to the mean (review finding B2)::

    run 46  SRAM pins 1,031.1 to 1,056.3 ps   6,049 hold endpoints  TNS -93.7 ns
    run 47  SRAM pins   970.0 to   994.5 ps   4,762 hold endpoints  TNS -79.1 ns

==========================  ===========  ===========
Clock tree stage            Run 46       Run 47
==========================  ===========  ===========
Hold buffers                14,680       11,981
Setup WNS, ps               -70.7        -70.7
Setup TNS, ns               -1.0         -0.85
Hold WNS, ps                -27.7        +0.2
==========================  ===========  ===========

The lead is now in the committed settings. Run 47's first global routes
read -195.8 ps setup (TNS -29.5 ns) and -41.8 ps hold before any repair,
against run 46's -311.8 ps and -55.6 ps; their overflow and electrical report
were not read. Run 46's routing had not ended when this record was written.

Ninth pass: resistance-aware layer assignment (runs 48 to 50)
--------------------------------------------------------------

Run 48 is the top by make (a5bd802) from run 44's placement, with the SRAM
clocks 60 ps ahead. Its clock tree stage repeated run 47's figures at eight
threads: SRAM pins 970.0 to 994.5 ps, port register clock pins 1,017.8 to
1,063.0 ps (mean 1,040.8 ps), 11,981 hold buffers, -70.71 ps setup, +0.21 ps
hold and TNS -0.84 ns. Its first global routes, with no overflow and 9.0% of
the resources in use, read -211.1 ps setup (TNS -30.4 ns) and -39.0 ps hold.
The worst path is again the bank read into ``g_tile[2]``::

    g_tile[2].u_sample_read.read_bank[0]_reg    clock at 1,067.6 ps
    _30747_/Y  AO21x1     47.4 fF   402.3 ps slew    96.9 ps
    _30750_/Y  AO21x2     28.6 fF   145.8 ps slew   306.5 ps
    g_tile[2].u_tile/rd_data[55]                arrival 2,071.0 ps
    slack                                       -211.1 ps

The read data's mux gates stand beside each bank's pins, and the nets between
them cross the bank band. The router's layer assignment left such nets on M2
and M3, at about 40 ohm/um, where the 0.40 fF/um of a 100 um wire and its
resistance take a small gate's output to 400 ps of slew. The router also has
a resistance-aware assignment (``global_route -resistance_aware``), which
weighs a net's wire resistance when it picks layers. Run 49 routed run 48's
clock tree database again with it, outside make at four threads, and nothing
else changed:

==========================  ===========  ===========
First global routes         Run 48       Run 49
==========================  ===========  ===========
Setup WNS, ps               -211.1       -34.5
Setup TNS, ns               -30.4        -1.19
Hold WNS, ps                -39.0        -23.7
Overflow                    0            0
Wire, um                    2,094,903    2,017,982
Routing time                10.5 min     38.5 min
                            (8 threads)  (4 threads)
==========================  ===========  ===========

The same routing in a trial script at eight threads gave the same three slacks
to the hundredth of a ps (-34.53, -23.68, -1,191.64), so its result does not
depend on the thread count. The assignment is now the top's setting
(``groute_args``, 1401fc0), and run 49's database, made by the same command, was
put in place as the stage's product for make, which routed it. The remaining
worst paths on the first routes are ``sample_valid`` into the word gates'
enables (-34.5 ps, review finding C3), the feeder's ``target_engine`` into its
``tile_busy`` (-27.8 ps), the decision buffers' read pointers into their SRAMs
(-25.9 ps) and the bank read into ``g_tile[4]`` (-25.6 ps).

Run 48's detailed routing, on the first assignment, stood at 11,558
violations at 60% of its first pass after 42 minutes (run 44: 12,485), and
was stopped for run 49's.

Run 50 tried the ECO stage's swap and repair steps on run 49's database, with
its global route parasitics written as SPEF in place of the extraction and
no routing, to see what the stage can do on the top and how long it takes.
The swaps took 2 minutes and the repair 4, at four threads:

===========================  ========  ===========  =============
Step                         WNS, ps   TNS, ps      Hold WNS, ps
===========================  ========  ===========  =============
Before (this SPEF)           -31.6     -364.7       -22.6
58 threshold swaps           -31.6     -77.3        -22.6
Slew repair (51 buffers),    -25.6     -50.3        +3.4
hold (243 buffers), setup
===========================  ========  ===========  =============

Four endpoints stay failing, all the word gates' enables behind
``sample_valid``: the input's budget runs from the port registers' clock at
994.3 ps, and the gate's own clock comes at 570.9 ps, a gate and a subtree
ahead of its flops, with 79.4 ps of setup on the ICGx1's enable. No repair of
the data path closes that (finding C3). The repair changed 556 nets.

The same session counted 246 register and macro clock pins over 50 ps of
slew at SS on 70 leaf nets, up to 103.3 ps at the tiles' clock pins (two
tiles, 26.7 fF each, on one BUFx12), 97.2 ps at bank write data registers and
89.2 ps at SRAM clock pins on their BUFx4 trims. The specification allows
60 ps at TT, and TT slews sit only about 5% under SS ones. The ECO stage moved
only pins on trunk nets. It now also gives a leaf net's driver the largest
clock buffer, or splits a net whose driver is already that size by distance
from the driver, with the copy fed from the same net (d1ce259). On run 50's
database that sized 40 drivers up and split 30 nets, with setup and hold as
before (-25.6 ps, +3.4 ps) and 887 nets changed. Whether the slews then meet
the limit is read on the next extraction.

The word gates' enables need their gates' clocks later. Traced on the same
parasitics, the gate of word 1 has its clock at 641.8 ps, and its ICGx1 takes
169.1 ps to reach the root buffer of its tree (810.9 ps), whose three levels
of BUFx12 bring the flops to about 962 to 1,040 ps. The ECO stage now gives a
gate whose enable fails setup an ICGx3 of the same threshold flavour, which
reaches the root sooner, and puts delay buffers at the gate's clock pin one at
a time until the root is back within 7 ps of its former arrival (1b640cb):

========================  ==========  ========  ======  ================  ==========
Gate                      Enable, ps  Saved     Pads    Root, ps          Enable now
========================  ==========  ========  ======  ================  ==========
``g_word[1]``             -31.6       74.7 ps   4       810.9 to 804.0    +49.5 ps
``g_word[2]``             -10.5       60.6 ps   4       831.8 to 839.9    +78.4 ps
``g_word[3]``             -11.2       61.8 ps   4       829.2 to 839.8    +78.0 ps
========================  ==========  ========  ======  ================  ==========

With these, the stage's repair on run 49's global route parasitics ends at
-18.2 ps setup on one endpoint and +3.4 ps hold, with 364 hold buffers and 935
nets changed. A first version that counted 26 ps a pad put three and two pads
on the gates, left the roots 32 to 43 ps early, and needed 597 hold buffers.
The one miss left is the feeder's ``target_engine[0]`` into
``tile_busy[6][1]``: 900 ps of data path, most of it a chain of BUFx12f and
BUFx16f repeaters, and a capture flop whose clock comes through a repair
buffer (``wire44571``) on a path it does not share with the launch, so that
the 5% derate and the spread cost it about 60 ps.
