Top clock tree spread
=====================

Each column of the top had one tap in the trunk channel, and the tree builder
grew one tree from it over all of the column's flops. After padding, the means
of these trees came within 25 ps of each other, but the flops inside one tree
spread widely. The spread was measured on run 26's clock tree database (commit
7ef4647) at SS, with the clock wires estimated on M5 and placement parasitics
as the clock tree stage estimates them, from the arrival at every clock pin
under each tap net.

============================  =====  ========  ========  ========  ==============
Tap net (run 26)              Sinks  Min, ps   Mean, ps  Max, ps   Over mean+50
============================  =====  ========  ========  ========  ==============
``clock_tap_0_net``           1,730  876.9     910.9     1,000.9   125
``clock_tap_1_net``           2,332  849.3     889.5     963.9     87
``clock_tap_2_net``           1,488  842.8     899.5     1,022.5   58
``clock_tap_3_net``           752    864.4     896.1     969.6     134
============================  =====  ========  ========  ========  ==============

Cause
-----

A column's flops lie in three groups with empty space between them: a band
along the north row of tiles (y 180 to 220 um), the column channel beside the
banks (y 300 to 460 um), and the bank band east of the banks up to the north
strip. The builder clusters the sinks into leaf buffers first, and these are
compact (BUFx8 with 8 or 9 flops on a net of about 3.7 um half-perimeter,
median). It
then grows an H-tree over the whole column, about 190 by 380 um, and stops when
a branch drives 15 leaf buffers at most::

    [INFO CTS-0206] Best clustering solution was found from clustering size of 20 and clustering diameter of 50.
    [INFO CTS-0019]  Total number of sinks after clustering: 194.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The last branch points fell in the empty space between the groups, and their
wires to the leaf buffers are not buffered. In column 2 one branch buffer at
(517, 352) um drove seven leaf buffers on a net of 102 um half-perimeter, and
the bank read flops in the channel came 112 ps after the tree's mean. The
arrivals along that branch were::

    clkbuf_4_8_0_clock_tap_2_net   out  850 ps
    clkbuf_leaf_23_clock_tap_2_net at (399, 379) um  in 954 ps  slew 313 ps  out 1022 ps
    g_tile[5].u_sample_read.read_bank[0]_reg/CLK  1011.5 ps

The depth of the tree was not the cause. All but 57 of tap 0's 1,730 flops sat
at the same depth, and the 54 deeper ones were behind one or two repeaters that
the repair of long clock wires had added on such long branch wires. The late
flops launch the bank select into the tiles, which is the stage's worst setup
path::

    -38.4  g_tile[4].u_sample_read.read_bank[0]_reg/QN -> g_tile[4].u_tile/rd_data[38]

Change
------

Each column now has three taps beside each other in the trunk channel, one for
each group, and the builder grows a tree from each. The band ends halfway
between the top of the tiles and the bottom of the banks (y 247.6 um), and the
channel group holds the flops north of it that lie west of the column's
westmost bank. The twelve flop trees are padded with the SRAM, port and tile
nets as before::

    clock: 6928 sinks, 8 tile pins, 40 SRAM pins, 578 port registers, 2242 flops east of the banks and 257 in the channels beside them, north of y 247.599 um
    clock: mean latency of the taps, north taps, channel taps, SRAM nets, port nets and tiles after padding 895.8 892.9 895.7 906.3 890.8 910.9 900.1 907.1 900.3 895.0 896.4 900.0 891.0 890.4 891.8 915.5 894.7 892.6 903.7 915.5 910.0 909.5 910.6 908.8 ps

=======================  =====  ========  ========  ========  ==============
Tree (commit 59a91b6)    Sinks  Min, ps   Mean, ps  Max, ps   Over mean+50
=======================  =====  ========  ========  ========  ==============
``clock_tap_0_net``      1,253  890.7     902.9     982.8     32
``clock_tap_1_net``      1,058  886.5     902.1     942.8     0
``clock_tap_2_net``      849    888.3     903.5     948.1     0
``clock_tap_3_net``      643    901.0     914.3     1,002.0   6
``clock_north_0_net``    403    853.9     897.9     972.5     17
``clock_north_1_net``    1,193  901.2     918.4     936.4     0
``clock_north_2_net``    552    859.9     900.4     938.3     0
``clock_north_3_net``    94     914.6     940.9     963.9     0
``clock_channel_0_net``  74     891.1     897.6     916.2     0
``clock_channel_1_net``  81     889.1     894.6     904.5     0
``clock_channel_2_net``  87     889.5     895.5     920.3     0
``clock_channel_3_net``  15     894.1     899.8     916.8     0
=======================  =====  ========  ========  ========  ==============

The bank read flops now come at 866.8 to 916.9 ps, against a mean of 906.7 ps
for all the flops under the taps. The remaining late flops of
``clock_tap_0_net`` and ``clock_north_0_net`` lie at x 192 to 208 um, at the
east edge of column 0 beside column 1's channel, and are again reached through
a repeater of the repair of long clock wires.

A second change (commit d612a20) keeps a port register that lies in the band
along the tiles on the band's tap. Only ``beat_valid_reg`` of column 1 is such
a register. On the port tree, about 210 um south of the tree's driver and behind
a repair repeater, it was clocked at 1,055.1 ps against a mean of 890.6 ps for
the other port registers of the column. On ``clock_tap_1_net`` it comes at
908.0 ps.

================================  ================  ================
Port registers at SS              Commit 59a91b6    Commit d612a20
================================  ================  ================
Mean arrival                      901.6 ps          901.5 ps
Least, against the mean           -24.7 ps          -23.7 ps
Greatest, against the mean        +153.5 ps         +24.2 ps
Setup WNS, TNS after the stage    -26.1, -208.9 ps  -26.1, -209.2 ps
Hold WNS after the stage          +5.7 ps           +5.7 ps
================================  ================  ================

Trials
------

Every trial ran the clock tree stage with four threads on run 26's placed top,
with the scripts of commit 7ef4647 and the trial's ``flow/dfse/clock.tcl``. The
first setup and hold figures are the stage's report just after the tree,
before any repair, and the others are its final figures. The spread covers the
6,302 flops under the taps against their common mean. The buffer count is that
of the clock buffers kept from repair.

==============================  =======  =======  ==========  =========  =========  =======  ===================
Trial                           Setup    Hold     Setup WNS   Setup TNS  Hold WNS   Clock    Flops over mean+50,
                                before   before                                     buffers  range
==============================  =======  =======  ==========  =========  =========  =======  ===================
One tap per column (run 26)     -151.2   -152.9   -38.4       -302.4     +4.0       1,229    373, 842.8-1,022.5
Two trees per column, the bank  -169.9   -116.6   -44.0       -527.0     +2.9       1,324    74, 880.8-1,059.5
band's fed up the channel
Three taps per column           -126.7   -85.6    -26.1       -208.9     +5.7       1,319    91, 853.9-1,002.0
(committed)
Three taps, channel taps take   -174.5   -92.8    -47.5       -471.2     +3.8       1,264    58, 804.6-979.5
every flop within 9.9 um of a
channel at any height
Three taps, channel taps also   -127.5   -91.0    -28.2       -192.7     +3.8       1,262    145, 854.7-990.4
take the flops inside the
channels between the tiles
==============================  =======  =======  ==========  =========  =========  =======  ===================

Figures are in ps. With the bank band's trees fed by repeaters up the channel
to a driver at their centre, as the port registers' trees are, those trees came
to a mean of 842 to 968 ps before padding, every other net was padded up to
them, and the mean rose by 71 ps. The longer unshared clock paths then cost
setup through the 5% derates. The two wider channel groups lowered the latest
arrival, but against the committed form the fourth trial lost setup and the
fifth lost hold and left more flops over mean+50.

Setup at the end of the stage also depends on how the repair buffers the bank
select nets, so the figures before repair were read as well. In the fourth
trial ``g_tile[4].u_sample_read.read_bank[0]_reg`` was clocked 46 ps earlier
than in run 26, while its path to the tile lost 45 ps of slack, because the
select passed two BUFx2 in a row (214 ps of slew) where run 26 had a BUFx10.

The check that every tap clocks all the flops moved to it now covers the twelve
taps. It was seen to fail on the committed database with one flop too many
expected on the east channel tap::

    clock: clock_channel_3_net clocks 15 sinks, 16 were moved to it

Not tried or not checked
------------------------

``-balance_levels`` was not tried, because the installed OpenROAD treats it as
obsolete (``clock_tree_synthesis`` warns CTS-0132 and ignores it). The
builder's clustering size and diameter and the leaf buffer size were left as
they are, since the leaf nets are short and the delay lay in the wires ahead of
the leaf buffers. A shorter maximum wire length for the repair of long clock
wires was not tried, nor was a second tap alone without the channel taps.

The spread was measured at SS on placement estimates only, and not at FF or on
routed parasitics, so the port registers' window at FF is unchecked.

Global route on the new tree
----------------------------

The global route stage ran once on the committed tree (run 30, scripts of
d612a20, four threads, 31 minutes), and was not routed further. Against run 27,
the same stage on run 26's tree, its timing before repair was worse and after
repair and legalization better::

    before repair     worst slack max -310.45   worst slack min -48.98   tns max -43678.24
    after legalizing  worst slack max -83.86    worst slack min -56.59   tns max -1036.34

Run 27 read -189.36 ps before repair and -152.74 ps (TNS -2,221 ps) after.
