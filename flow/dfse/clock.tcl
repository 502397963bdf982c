set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $clock_root_buffer]

proc clock_buffer {name x y input output} {
    global block trunk_master scale
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setOrigin [expr {round($x * $scale)}] [expr {round($y * $scale)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# A net never takes the name of an instance: the Verilog writer would then give a wire and a
# cell one name, which Yosys refuses, and a SPEF node such as clock_sram_3_leaf_8:10 would be
# read as a pin of that instance.
proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

# geometry from the fixed tiles: columns by their west edge, the trunk in the channel between the rows
set tile_columns {}
set tile_pins {}
set south_top 0
set north_bottom 1e9
set tiles_top 0
set banks_bottom 1e9
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "dfse_tile"} {
        set banks_bottom [expr {min($banks_bottom, [$box yMin] / double($scale))}]
    }
    if {[[$inst getMaster] getName] ne "dfse_tile"} {
        continue
    }
    set tiles_top [expr {max($tiles_top, [$box yMax] / double($scale))}]
    lappend tile_columns [expr {[$box xMin] / double($scale)}]
    lappend tile_pins [$inst findITerm $clock_port]
    if {[$box yMin] < 100 * $scale} {
        set south_top [expr {max($south_top, [$box yMax] / double($scale))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($scale))}]
    }
}
set tile_columns [lsort -real -unique $tile_columns]
set trunk_y [expr {($south_top + $north_bottom) / 2 - 0.6}]
set channels {}
foreach x $tile_columns {
    lappend channels [expr {$x - $tile_channel / 2 - 0.5}]
}
puts "clock: trunk at y $trunk_y um, taps at x $channels um"

# sinks of the port net, before anything moves
set root_net [$block findNet $clock_port]
set sinks [list]
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# a run along the channel with a repeater at least every 100 um, ending on the net it returns
proc clock_run {name x_from x_to y input} {
    set steps [expr {int(ceil(abs($x_to - $x_from) / 100.0))}]
    set feed $input
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / double($steps)}]
        set net [clock_net ${name}_$step]
        clock_buffer ${name}_$step $x $y $feed $net
        set feed $net
    }
    return $feed
}

# The trunk is a balanced binary tree along the channel, fed from the west pin: one run to
# the middle of the four taps, a split to the middles of each pair, and a split to the taps.
# Its repeaters are its own.
set feed_net [clock_net clock_trunk_feed]
set middle [expr {([lindex $channels 1] + [lindex $channels 2]) / 2}]
clock_buffer clock_trunk_entry 2.0 $trunk_y $root_net $feed_net
set feed_net [clock_run clock_trunk_east 2.0 $middle $trunk_y $feed_net]
set split_net [clock_net clock_trunk_split]
clock_buffer clock_trunk_middle $middle $trunk_y $feed_net $split_net
set tap_nets {}
set north_nets {}
set channel_nets {}
set tile_nets {}
set sram_nets {}
set port_nets {}
set gate_nets {}
foreach half {0 1} {
    set pair_x [expr {([lindex $channels [expr {2 * $half}]] + [lindex $channels [expr {2 * $half + 1}]]) / 2}]
    set pair_net [clock_net clock_trunk_pair_$half]
    set feed_net [clock_run clock_trunk_half_$half $middle $pair_x $trunk_y $split_net]
    clock_buffer clock_trunk_pair_$half $pair_x $trunk_y $feed_net $pair_net
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set x [lindex $channels $column]
        set tap_net [clock_net clock_tap_$column]
        clock_buffer clock_tap_$column $x $trunk_y $pair_net $tap_net
        lappend tap_nets $tap_net
        set tile_net [clock_net clock_tile_$column]
        clock_buffer clock_tile_$column $x [expr {$trunk_y + 1.08}] $pair_net $tile_net
        lappend tile_nets $tile_net
        set sram_net [clock_net clock_sram_$column]
        clock_buffer clock_sram_$column $x [expr {$trunk_y - 1.08}] $pair_net $sram_net
        lappend sram_nets $sram_net
        set port_net [clock_net clock_port_$column]
        clock_buffer clock_port_$column $x [expr {$trunk_y + 2.16}] $pair_net $port_net
        lappend port_nets $port_net
        set north_net [clock_net clock_north_$column]
        clock_buffer clock_north_$column $x [expr {$trunk_y - 2.16}] $pair_net $north_net
        lappend north_nets $north_net
        set channel_net [clock_net clock_channel_$column]
        clock_buffer clock_channel_$column $x [expr {$trunk_y - 3.24}] $pair_net $channel_net
        lappend channel_nets $channel_net
        set gate_net [clock_net clock_gate_$column]
        clock_buffer clock_gate_$column $x [expr {$trunk_y + 3.24}] $pair_net $gate_net
        lappend gate_nets $gate_net
    }
}

# The tiles hang on their own buffer beside each tap, ahead of the tap's tree, so that the
# tile's internal insertion delay stands against the tree that the tap drives.
foreach iterm $tile_pins {
    set x [expr {[[[$iterm getInst] getBBox] xMin] / double($scale)}]
    set column [lsearch -real $tile_columns $x]
    $iterm disconnect
    $iterm connect [lindex $tile_nets $column]
}

# Registers on port paths must be clocked within 5% of the period of the mean arrival. Under
# the taps' trees the north strip's sample and decision flops, at the far end of each column,
# came 60 to 186 ps late (run 22), so they get trees of their own. They are found from the
# ports: flops whose D an input reaches, or whose output reaches an output, through logic only.
# Clock, reset and scan ports lead to no port path.
proc through_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock]}]
}

# Registers reached from the given nets through logic only: forward, those whose D the nets
# reach; backward, those whose outputs reach the nets.
proc registers_reached {nets direction} {
    set forward [expr {$direction eq "forward"}]
    set registers [dict create]
    set seen [dict create]
    foreach net $nets {
        dict set seen [$net getName] 1
    }
    set queue $nets
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
                    dict set registers [$inst getName] $inst
                }
            } elseif {[through_logic $inst]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal])
                        && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend queue $next
                    }
                }
            }
        }
    }
    return $registers
}

set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"
        && ![regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in)} [$bterm getName]]} {
        lappend input_nets $net
    } elseif {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        lappend output_nets $net
    }
}
set port_registers [dict merge [registers_reached $input_nets forward] [registers_reached $output_nets backward]]

# A clock gate counts as a port register when a register on its gated net is one, so that it
# stays out of the SRAM groups below.
proc clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc gated_net {inst} {
    return [[$inst findITerm GCLK] getNet]
}

foreach inst [$block getInsts] {
    if {![clock_gate $inst] || [gated_net $inst] eq "NULL"} {
        continue
    }
    foreach iterm [[gated_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $port_registers [[$iterm getInst] getName]]} {
            dict set port_registers [$inst getName] $inst
            break
        }
    }
}

# The SRAMs and the registers that write them share trees, so that their clocks part only
# below each tree's root: the SRAM trees reached the banks up to 73 ps after those registers
# at FF on global routes (trial at 58%), being made of long wires that do not speed up at FF
# as the buffered flop trees do. A write data register serves the same bank of both tiles of
# its column, so the two banks form one group with their registers. Skew then falls on the
# paths into those registers, in open rows. Only the clock gates of a group's registers join its
# tree (below), and each group is balanced at its own root.
set written_by [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "dfse_tile"} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne $clock_port} {
            lappend nets [$iterm getNet]
        }
    }
    dict for {name register} [registers_reached $nets backward] {
        dict lappend written_by $name [$inst getName]
    }
}

# groups of SRAMs joined by registers that write at most two of them
proc sram_group {sram} {
    global sram_parent
    while {[dict get $sram_parent $sram] ne $sram} {
        set sram [dict get $sram_parent $sram]
    }
    return $sram
}
set sram_parent [dict create]
dict for {name srams} $written_by {
    foreach sram $srams {
        dict set sram_parent $sram $sram
    }
}
dict for {name srams} $written_by {
    set srams [lsort -unique $srams]
    if {[llength $srams] == 2 && ![dict exists $port_registers $name]} {
        dict set sram_parent [sram_group [lindex $srams 1]] [sram_group [lindex $srams 0]]
    }
}
set bank_registers [dict create]
dict for {name srams} $written_by {
    set srams [lsort -unique $srams]
    if {[llength $srams] <= 2 && ![dict exists $port_registers $name]} {
        dict set bank_registers $name [sram_group [lindex $srams 0]]
    }
}

# A clock gate whose registers all write one group joins that group's tree. The group's
# registers without a gate hang on the taps with the other flops: on a group's tree they came
# a gate and a subtree before its gated registers, 300 ps at SS, and a scan step from a bank's
# write_reg at 690 ps into a write address register behind a gate at 1,008 ps missed hold by
# 228.9 ps before repair (trial of run 43).
set gates_moved 0
foreach inst [$block getInsts] {
    if {![clock_gate $inst] || [gated_net $inst] eq "NULL"} {
        continue
    }
    set groups {}
    foreach iterm [[gated_net $inst] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]
        lappend groups [expr {[dict exists $bank_registers $name] ? [dict get $bank_registers $name] : "none"}]
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "none"} {
        dict set bank_registers [$inst getName] [lindex $groups 0]
        incr gates_moved
    }
}
puts "clock: [dict size $bank_registers] registers and clock gates write one SRAM or one pair, $gates_moved of them gates"

# every group is one SRAM or two in one column
set group_members [dict create]
dict for {sram parent} $sram_parent {
    dict lappend group_members [sram_group $sram] $sram
}
dict for {group members} $group_members {
    set columns {}
    foreach sram $members {
        set x [expr {[[[$block findInst $sram] getBBox] xMin] / double($scale)}]
        lappend columns [lsearch -real -sorted -bisect $channels $x]
    }
    if {[llength $members] > 2 || [llength [lsort -unique $columns]] > 1} {
        error "clock: SRAM group of $members spans [llength $members] SRAMs in columns $columns"
    }
}

# A column's flops lie in three groups: a band along the north row of tiles, the column channel
# beside the banks, and the bank band east of them up to the north strip. Under one tree per
# column the builder put branch points in the empty stretch between the groups and reached the
# far flops over unbuffered wires of up to 100 um, so that the bank read flops in the channel
# came up to 112 ps after the mean (run 26). Each group now hangs on a tap of its own. The band
# ends halfway between the tiles and the banks, and the channel at the column's westmost bank.
set band_split [expr {($tiles_top + $banks_bottom) / 2}]
array set banks_west {0 1e9 1 1e9 2 1e9 3 1e9}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "dfse_tile"} {
        set west [expr {[[$inst getBBox] xMin] / double($scale)}]
        set column [expr {[lsearch -real -sorted -bisect $channels $west]}]
        set banks_west($column) [expr {min($banks_west($column), $west)}]
    }
}

# The clock gates hang on a tap of their own in each column, and the padding below brings each
# gate's flops to the mean of the other trees. On the taps' trees a gate's flops came a gate and
# a subtree after the ungated flops beside them, up to 440 ps at SS, and the gates' clocks came
# 326 ps before the registers that drive their enables (run 36).
# Every other sink goes to a tap of its column, by location, and the port registers to their
# column's port net. The column's SRAM clock pins get a net and tree of their own, since the
# builder would give macros on a shared net a tree of their own anyway, clocked well ahead of
# the flops that write and read them. A port register in the band along the tiles stays on the
# band's tap, since on the port tree, about 210 um from its driver, it came 164 ps after the
# other port registers (beat_valid_reg, run 26).
set bounds [lrange $channels 1 end]
array set moved {0 0 1 0 2 0 3 0}
array set moved_north {0 0 1 0 2 0 3 0}
array set moved_channel {0 0 1 0 2 0 3 0}
array set moved_ports {0 0 1 0 2 0 3 0}
array set moved_gates {0 0 1 0 2 0 3 0}
set sram_count 0
set bank_pins [dict create]
set tap_members [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dfse_tile"} {
        continue
    }
    lassign [$inst getLocation] x y
    set column 0
    foreach bound $bounds {
        if {$x >= $bound * $scale} {
            incr column
        }
    }
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins($column) $iterm
        incr sram_count
    } elseif {[dict exists $bank_registers [$inst getName]] && [clock_gate $inst]} {
        dict lappend bank_pins [dict get $bank_registers [$inst getName]] $iterm
    } elseif {[clock_gate $inst]} {
        $iterm connect [lindex $gate_nets $column]
        incr moved_gates($column)
    } elseif {[dict exists $port_registers [$inst getName]] && $y >= $band_split * $scale} {
        lappend port_pins($column) $iterm
        incr moved_ports($column)
    } elseif {$y >= $band_split * $scale && $x < $banks_west($column) * $scale} {
        $iterm connect [lindex $channel_nets $column]
        incr moved_channel($column)
    } elseif {$y >= $band_split * $scale} {
        $iterm connect [lindex $north_nets $column]
        incr moved_north($column)
    } else {
        $iterm connect [lindex $tap_nets $column]
        dict set tap_members "[$inst getName]/[[$iterm getMTerm] getName]" 1
        incr moved($column)
    }
}
puts "clock: [llength $sinks] sinks, [llength $tile_pins] tile pins, $sram_count SRAM pins,\
    [expr {$moved_ports(0) + $moved_ports(1) + $moved_ports(2) + $moved_ports(3)}] port registers,\
    [expr {$moved_gates(0) + $moved_gates(1) + $moved_gates(2) + $moved_gates(3)}] clock gates,\
    [expr {$moved_north(0) + $moved_north(1) + $moved_north(2) + $moved_north(3)}] flops east of the banks and\
    [expr {$moved_channel(0) + $moved_channel(1) + $moved_channel(2) + $moved_channel(3)}] in the channels beside them, north of y $band_split um"

# Each column's port registers hang on a tree that the builder grows from a driver among them,
# fed by repeaters up the column channel, between those of the SRAM tree.
set port_tree_nets {}
foreach column {0 1 2 3} {
    # Gated port registers hang on the gate taps, so a column may hold none.
    if {$moved_ports($column) == 0} {
        puts "clock: column $column has no port register or gate"
        continue
    }
    set total_x 0.0
    set total_y 0.0
    foreach iterm $port_pins($column) {
        lassign [[$iterm getInst] getLocation] x y
        set total_x [expr {$total_x + $x / double($scale)}]
        set total_y [expr {$total_y + $y / double($scale)}]
    }
    set driver_x [expr {$total_x / $moved_ports($column)}]
    set driver_y [expr {$total_y / $moved_ports($column)}]
    set feed [lindex $port_nets $column]
    set x [expr {[lindex $channels $column] + 1.0}]
    set y [expr {$trunk_y + 40.0}]
    set step 0
    while {abs($driver_y - $y) > 40.0} {
        set net [clock_net clock_port_${column}_up_$step]
        clock_buffer clock_port_${column}_up_$step $x $y $feed $net
        set feed $net
        set y [expr {$y + ($driver_y > $y ? 80.0 : -80.0)}]
        incr step
    }
    set tree_net [clock_net clock_port_${column}_drive]
    clock_buffer clock_port_${column}_drive $driver_x $driver_y $feed $tree_net
    foreach iterm $port_pins($column) {
        $iterm connect $tree_net
    }
    lappend port_tree_nets $tree_net
    puts [format "clock: port tree of column %d, %d registers, driver at %.1f %.1f after %d repeaters" \
        $column $moved_ports($column) $driver_x $driver_y $step]
}

# The builder spanned a column's ten SRAM pins with long unbuffered wires, 382 ps of slew at
# SS, and at FF the banks were then clocked 250 ps after the flops that write them. Each
# column's SRAMs get a tree of fixed shape instead: repeaters up the column channel, a driver
# under the SRAM band, and a buffer beside every SRAM clock pin.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set group_master [$db findMaster $clock_root_buffer]
set bank_nets {}
set bank_counts [dict create]
set group_nets [dict create]
foreach column {0 1 2 3} {
    set lowest 1e9
    set total_x 0.0
    foreach iterm $sram_pins($column) {
        set box [$iterm getBBox]
        set lowest [expr {min($lowest, [$box yMin] / double($scale))}]
        set total_x [expr {$total_x + [$box xMin] / double($scale)}]
    }
    set middle_x [expr {$total_x / [llength $sram_pins($column)]}]
    set driver_y [expr {$lowest - 3.0}]

    set feed [lindex $sram_nets $column]
    set x [lindex $channels $column]
    set y $trunk_y
    set step 0
    while {$driver_y - $y > 80.0} {
        set y [expr {$y + 80.0}]
        set net [clock_net clock_sram_${column}_up_$step]
        clock_buffer clock_sram_${column}_up_$step $x $y $feed $net
        set feed $net
        incr step
    }
    set driver_net [clock_net clock_sram_${column}_drive]
    clock_buffer clock_sram_${column}_drive $middle_x $driver_y $feed $driver_net

    set index 0
    foreach iterm $sram_pins($column) {
        set box [$iterm getBBox]
        set sram [[$iterm getInst] getName]
        set group [expr {[dict exists $sram_parent $sram] ? [sram_group $sram] : $sram}]
        if {[dict exists $group_nets $group]} {
            set leaf_net [dict get $group_nets $group]
            $iterm connect $leaf_net
            dict incr bank_counts [$leaf_net getName]
            continue
        }
        set name clock_sram_${column}_leaf_$index
        set leaf_net [clock_net $name]
        set writers [expr {[dict exists $bank_pins $group] ? [dict get $bank_pins $group] : {}}]
        set leaf [odb::dbInst_create $block [expr {[llength $writers] ? $group_master : $leaf_master}] $name]
        set total_x [$box xMin]
        set total_y [$box yMin]
        foreach writer $writers {
            lassign [[$writer getInst] getLocation] x y
            set total_x [expr {$total_x + $x}]
            set total_y [expr {$total_y + $y}]
        }
        set count [expr {[llength $writers] + 1}]
        $leaf setOrigin [expr {$total_x / $count}] [expr {$total_y / $count}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $driver_net
        [$leaf findITerm Y] connect $leaf_net
        $iterm connect $leaf_net
        foreach writer $writers {
            $writer connect $leaf_net
        }
        if {[llength $writers]} {
            lappend bank_nets $leaf_net
            dict set bank_counts [$leaf_net getName] $count
            dict set group_nets $group $leaf_net
        }
        incr index
    }
}
puts "clock: [llength $bank_nets] SRAM groups share a tree with the [dict size $bank_registers] registers that write them"

# Every sink taken off the port's net hangs on a tree again. Gates that joined an SRAM group
# under a key that matched no group were left without a clock in runs 36 to 41, and their
# flops without a clock arrival, so that no check saw them.
set unclocked {}
foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
        lappend unclocked "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
if {[llength $unclocked]} {
    error "clock: [llength $unclocked] sinks left without a clock, such as [lrange $unclocked 0 4]"
}

# The builder clones the driver of a clock net whose sinks lie far apart, and moves it to the
# nearest cluster, unless the driver is fixed: the east column's tap was split that way onto two
# copies, moved 174 um, and 277 flops hung on the copies without a tree. The script's buffers are
# legalized here and held FIRM from now on.
detailed_placement -max_displacement $place_displacement
set fixed 0
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}

# Fixed gates are not cloned by the builder. A clone moved to a far cluster of the gate's flops
# left the feeder's gate enable on a 633 ps slew (run 36).
set gates_fixed 0
foreach net $gate_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setPlacementStatus FIRM
            incr gates_fixed
        }
    }
}
puts "clock: $gates_fixed clock gates on clk fixed in place"
if {$gates_fixed != $moved_gates(0) + $moved_gates(1) + $moved_gates(2) + $moved_gates(3)} {
    error "clock: $gates_fixed clock gates fixed, [expr {$moved_gates(0) + $moved_gates(1) + $moved_gates(2) + $moved_gates(3)}] moved to the gate taps"
}
puts "clock: $fixed buffers of the trunk, taps and SRAM trees legalized and fixed"

# trees under the taps, and the pclk tree of the west strip
set tree_nets [list [[$block findNet pclk] getName]]
foreach net [concat $tap_nets $north_nets $channel_nets $port_tree_nets $bank_nets $gate_nets] {
    lappend tree_nets [$net getName]
}

# The builder grows a tree under a clock gate only if its gated net is listed. It finds none
# of the nets whose names hold escaped brackets (CTS-0056), so the gated nets are renamed.
set gated_count 0
foreach inst [$block getInsts] {
    if {[clock_gate $inst] && [gated_net $inst] ne "NULL"} {
        [gated_net $inst] rename gated_clock_$gated_count
        lappend tree_nets gated_clock_$gated_count
        incr gated_count
    }
}
puts "clock: $gated_count gated nets get trees of their own"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# Long wires inside the trees get repeaters once the trees stand, when every tap has a single
# load. Asked of the builder, the repair ran first and split the taps' loads onto clones.
repair_clock_nets

# The trees differ in depth with their sinks, so the faster ones get delay buffers ahead of
# their root buffers until their mean latency meets the slowest one's.
proc tree_sinks {net {through_gates 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$through_gates && [clock_gate $inst]} {
            if {[gated_net $inst] ne "NULL"} {
                lappend sinks {*}[tree_sinks [gated_net $inst] 1]
            }
            continue
        }
        if {[$master isSequential] || [$master isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[tree_sinks [$output getNet] $through_gates]
            }
        }
    }
    return $sinks
}

# The tiles' flops are clocked after their pins by the tile's own tree, whose least and
# greatest insertion its timing view gives as clock tree paths. Their mean counts for the tiles.
set view [open [lindex [dict get $macro_libs SS] end]]
set text [read $view]
close $view
regexp {pin\("?clk"?\)(.*?)pin\(} $text -> clock_pin
regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} $clock_pin -> tile_least
regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $clock_pin -> tile_greatest
set tile_insertion [expr {($tile_least + $tile_greatest) / 2}]
puts [format "clock: tile insertion %.1f to %.1f ps, %.1f counted" $tile_least $tile_greatest $tile_insertion]

# Each SRAM group is balanced at its own root. Balanced as one column, the groups of column 0
# parted by 177 ps at SS, since the leaves of the column's tree lie at different distances from
# its driver: a scan step from bank 3's write data registers at 808 ps to bank 1's at 1,105 ps
# missed hold by 196.3 ps before repair, and the repair stopped at its buffer limit (run 42).
set balanced_nets [concat $tap_nets $north_nets $channel_nets $bank_nets $port_nets $tile_nets $gate_nets]
# The SRAM pins are padded to sram_clock_lead ps ahead of the mean of the trees, below. That
# early clock adds to the hold margin of the bank writes and to the setup margin of the bank
# reads into the tiles, and takes it from the paths into the banks. The groups' registers are
# balanced to the mean like every other tree.
if {![info exists sram_clock_lead]} {
    set sram_clock_lead 0.0
}
set offsets [concat [lrepeat 12 0.0] [lrepeat [llength $bank_nets] 0.0] [lrepeat 4 0.0] [lrepeat 4 $tile_insertion] [lrepeat 4 0.0]]
proc sink_mean {names} {
    set total 0.0
    foreach name $names {
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "clock: $name has no clock arrival"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $names]}]
}

# mean latency of each gate's flops, by the gate's clock pin
proc gate_latencies {net} {
    set latencies [dict create]
    foreach name [tree_sinks $net] {
        set gate [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
        set flops [tree_sinks [gated_net $gate] 1]
        if {[llength $flops]} {
            dict set latencies $name [sink_mean $flops]
        }
    }
    return $latencies
}

proc tap_latencies {} {
    global balanced_nets offsets gate_nets bank_nets
    settle
    set latencies {}
    foreach net $balanced_nets offset $offsets {
        # A gate tap is padded until its latest gate meets the others, and the earlier gates are
        # padded at their clock pins below.
        if {[lsearch -exact $gate_nets $net] >= 0} {
            set gates [dict values [gate_latencies $net]]
            lappend latencies [expr {[llength $gates] ? [tcl::mathfunc::max {*}$gates] + $offset : {}}]
            continue
        }
        set total 0.0
        set count 0
        set unclocked {}
        # A group counts by its registers: its SRAM pins are padded to the mean on their own below.
        set group [expr {[lsearch -exact $bank_nets $net] >= 0}]
        foreach name [tree_sinks $net 1] {
            if {$group && [[[[sta::sta_to_db_pin [sta::find_pin $name]] getInst] getMaster] isBlock]} {
                continue
            }
            set arrival [get_property [sta::find_pin $name] arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                lappend unclocked $name
                continue
            }
            set total [expr {$total + $arrival}]
            incr count
        }
        if {[llength $unclocked]} {
            error "clock: [llength $unclocked] sinks of [$net getName] have no clock arrival, such as [lrange $unclocked 0 4]"
        }
        if {$count == 0} {
            lappend latencies {}
            continue
        }
        lappend latencies [expr {$total / $count + $offset}]
    }
    return $latencies
}

# The SRAM clock pins of a group came at the foot of the group's tree, 130 to 200 ps after the
# group's root and up to 245 ps apart within a column on global routes (run 39). Each gets a
# buffer of its own on the group's root net, and every SRAM pin is padded to the mean below.
# A buffer placed on a macro is moved by the legalizer to any free row, so the buffers of an SRAM
# pin go 3 um outside the macro's nearest edge, beyond its halo.
proc beside_macro {iterm} {
    global scale
    set macro [[$iterm getInst] getBBox]
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set gap [expr {round(3.0 * $scale)}]
    set sides [list \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
    return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

set lifted 0
foreach net $bank_nets {
    foreach name [tree_sinks $net] {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq $net} {
            continue
        }
        set pin_net [clock_net clock_sram_pin_$lifted]
        set buffer [odb::dbInst_create $block $leaf_master clock_sram_pin_$lifted]
        $buffer setOrigin {*}[beside_macro $iterm]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net
        incr lifted
    }
}
puts "clock: $lifted SRAM clock pins moved to the roots of their groups' trees"

# The script's own nets, which span up to 400 um, route at double spacing. The rule is set
# before the trees are measured and padded, because the placement estimate reads it (set after
# them, a rule of double width moved the taps and the SRAM groups by 30 to 110 ps unevenly, run
# 43). The rule keeps the default width, since M2 to M7 allow rectangles only and a double-width
# wire breaks that wherever it meets a via or pin: with it, the top's detailed routing still
# had 1,023 such markers on these nets after eleven passes (run 55).
if {[info exists clock_ndr] && $clock_ndr} {
    create_ndr -name clock_spaced -spacing {*2}
}
# Only nets that span more than 20 um get the rule. On every net of the script, the pads'
# links between stacked buffers among them, the first routed top stood at 19,123 violations
# after the router's first pass (run 44), with 3,092 of them under the layers' rectangle-only
# rule, while the rule still doubled the width.
proc rule_clock_nets {} {
    global block clock_ndr scale
    set ruled 0
    if {![info exists clock_ndr] || !$clock_ndr} {
        return 0
    }
    foreach net [$block getNets] {
        if {![string match clock_* [$net getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($scale)}]
        if {$span <= 20.0} {
            continue
        }
        if {[$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr clock_spaced -net [$net getName]
        }
        incr ruled
    }
    return $ruled
}

# Every measurement of the trees is made with the script's nets at their routing rule and its
# delay buffers legalized: placed over other cells, the legalizer later moves them up to
# place_displacement away, which changes the wires that the padding counted on.
proc settle {} {
    global place_displacement
    rule_clock_nets
    detailed_placement -max_displacement $place_displacement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# The trees are measured and padded with clock wires at M6's resistance, while the builder above
# spaced its buffers for M5. The global routes put the script's long nets mostly on M6 and M7
# (about 9,500 of their 12,000 um of guides in run 57), and measured at M5 the routed trees came
# 120 to 250 ps before the estimate that padded them, the long SRAM trees most.
set_wire_rc -clock -layer M6

# a BUFx4 with its short wire adds about 26 ps at SS (seen in a trial on the placed top)
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set pad_delay 26.0
set latencies [tap_latencies]
set trunk {}
foreach column {0 1 2 3} {
    lappend trunk [format %.1f [get_property [sta::find_pin clock_tap_$column/A] arrival_max_rise]]
}
puts "clock: trunk latency at the taps of the four columns $trunk ps"
puts "clock: mean latency of the taps, north taps, channel taps, SRAM groups, port nets, tiles and gate taps before padding [lmap value $latencies {expr {$value eq {} ? {--} : [format %.1f $value]}}] ps"
# A tap whose group has no sink is left out here and removed below. A second pass pads what the
# first one's legalized buffers left short.
foreach pass {0 1} {
    set slowest [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $latencies {}]]
    foreach net $balanced_nets latency $latencies {
        if {$latency eq {}} {
            continue
        }
        set count [expr {int(round(($slowest - $latency) / $pad_delay))}]
        if {$count == 0} {
            continue
        }
        set tap [[$net getFirstOutput] getInst]
        set input [$tap findITerm A]
        set feed [$input getNet]
        lassign [$tap getLocation] x y
        for {set pad 0} {$pad < $count} {incr pad} {
            set name [$tap getName]_pad_${pass}_$pad
            set pad_net [odb::dbNet_create $block ${name}_net]
            $pad_net setSigType CLOCK
            set inst [odb::dbInst_create $block $pad_master $name]
            $inst setOrigin $x [expr {$y - round(($pad + 1) * 0.27 * $scale)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $feed
            [$inst findITerm Y] connect $pad_net
            set feed $pad_net
        }
        $input disconnect
        $input connect $feed
        puts "clock: [$tap getName] padded with $count buffers in pass $pass"
    }
    set latencies [tap_latencies]
}
puts "clock: mean latency of the taps, north taps, channel taps, SRAM groups, port nets, tiles and gate taps after padding [lmap value $latencies {expr {$value eq {} ? {--} : [format %.1f $value]}}] ps"

# delay buffers ahead of one clock pin, at the pin's cell
proc pad_pin {iterm count prefix} {
    global block pad_master
    set feed [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [beside_macro $iterm] x y
    } else {
        lassign [[$iterm getInst] getLocation] x y
    }
    $iterm disconnect
    for {set pad 0} {$pad < $count} {incr pad} {
        set pad_net [odb::dbNet_create $block ${prefix}_${pad}_net]
        $pad_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $pad_master ${prefix}_$pad]
        $buffer setOrigin $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $pad_net
        set feed $pad_net
    }
    $iterm connect $feed
}

# the latest gates, which set the padding of every tree
set gate_rows {}
foreach net $gate_nets {
    dict for {name latency} [gate_latencies $net] {
        set gate [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
        lappend gate_rows [list $name $latency [llength [tree_sinks [gated_net $gate] 1]]]
    }
}
foreach row [lrange [lsort -real -decreasing -index 1 $gate_rows] 0 7] {
    puts [format "clock: gate %s, %d flops at %.1f ps" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
}

# gates whose flops come before the other trees' mean
set target [expr {[tcl::mathop::+ {*}[lsearch -all -inline -not -exact $latencies {}]] / [llength [lsearch -all -inline -not -exact $latencies {}]]}]
set gates_padded 0
set gate_index 0
foreach net $gate_nets {
    dict for {name latency} [gate_latencies $net] {
        set count [expr {int(round(($target - $latency) / $pad_delay))}]
        if {$count > 0} {
            pad_pin [sta::sta_to_db_pin [sta::find_pin $name]] $count clock_gate_trim_$gate_index
            incr gates_padded
        }
        incr gate_index
    }
}
settle
set gate_values {}
foreach net $gate_nets {
    lappend gate_values {*}[dict values [gate_latencies $net]]
}
if {![llength $gate_values]} {
    error "clock: no clock gate on clk clocks a flop"
}
puts [format "clock: %d of %d clock gates padded to %.1f ps, their flops' means now %.1f to %.1f ps" \
    $gates_padded $gate_index $target [tcl::mathfunc::min {*}$gate_values] [tcl::mathfunc::max {*}$gate_values]]

# SRAM clock pins before the mean of the trees
set sram_padded 0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "dfse_tile"} {
        continue
    }
    set name [$inst getName]/$clock_port
    set count [expr {int(round(($target - $sram_clock_lead - [get_property [sta::find_pin $name] arrival_max_rise]) / $pad_delay))}]
    if {$count > 0} {
        pad_pin [$inst findITerm $clock_port] $count clock_sram_trim_$sram_count
        incr sram_padded
    }
    incr sram_count
}
settle
set sram_values {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "dfse_tile"} {
        lappend sram_values [get_property [sta::find_pin [$inst getName]/$clock_port] arrival_max_rise]
    }
}
puts [format "clock: %d of %d SRAM clock pins padded, now %.1f to %.1f ps" \
    $sram_padded $sram_count [tcl::mathfunc::min {*}$sram_values] [tcl::mathfunc::max {*}$sram_values]]

# Port registers clocked well before the mean of all port registers, such as those left
# without a clock gate among gated ones, get delay buffers ahead of their clock pins.
set clock_sinks [dict create]
foreach name [tree_sinks $root_net 1] {
    dict set clock_sinks $name 1
}
proc port_arrivals {} {
    global port_registers clock_sinks
    settle
    set arrivals [dict create]
    dict for {name inst} $port_registers {
        set pin [$inst getName]/CLK
        if {![clock_gate $inst] && [dict exists $clock_sinks $pin]} {
            dict set arrivals $pin [get_property [sta::find_pin $pin] arrival_max_rise]
        }
    }
    return $arrivals
}

set arrivals [port_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set trimmed 0
dict for {name arrival} $arrivals {
    set count [expr {int(round(($mean - $arrival - 10.0) / $pad_delay))}]
    if {$count > 0} {
        pad_pin [sta::sta_to_db_pin [sta::find_pin $name]] $count clock_port_trim_$trimmed
        incr trimmed
    }
}
set arrivals [port_arrivals]
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "clock: %d port registers trimmed, %d port register clock pins from %.1f to %.1f ps, mean %.1f ps" \
    $trimmed [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

# every tap keeps all the sinks that were moved to it
set expected {}
foreach column {0 1 2 3} {
    lappend expected $moved($column)
}
foreach column {0 1 2 3} {
    lappend expected $moved_north($column)
}
foreach column {0 1 2 3} {
    lappend expected $moved_channel($column)
}
# The builder clones a clock gate of large fanout, and a clone is counted with its original.
proc counted_sinks {net} {
    return [lsearch -all -inline -not -regexp [tree_sinks $net] {^clone_[0-9]+_.*/CLK$}]
}

foreach net [concat $tap_nets $north_nets $channel_nets] count $expected {
    set sinks_found [counted_sinks $net]
    set found [llength $sinks_found]
    puts "clock: [$net getName] clocks $found of the $count sinks moved to it"
    if {$found != $count} {
        foreach name $sinks_found {
            if {![dict exists $tap_members $name]} {
                puts "clock: [$net getName] clocks $name, which was not moved to a tap"
            }
        }
        error "clock: [$net getName] clocks $found sinks, $count were moved to it"
    }
}
# A fixed gate is never cloned by the builder, so a clone on a gate tap is an error.
foreach net $gate_nets {
    set clones [lsearch -all -inline -regexp [tree_sinks $net] {^clone_[0-9]+_}]
    if {[llength $clones]} {
        error "clock: [$net getName] clocks cloned gates [lrange $clones 0 4]"
    }
}
foreach net $gate_nets column {0 1 2 3} {
    set count [llength [counted_sinks $net]]
    puts "clock: [$net getName] clocks $count of the $moved_gates($column) clock gates"
    if {$count != $moved_gates($column)} {
        error "clock: [$net getName] clocks $count sinks, $moved_gates($column) clock gates were moved to it"
    }
}
foreach net $port_nets column {0 1 2 3} {
    set count [llength [counted_sinks $net]]
    puts "clock: [$net getName] clocks $count of the $moved_ports($column) port registers"
    if {$count != $moved_ports($column)} {
        error "clock: [$net getName] clocks $count sinks, $moved_ports($column) port registers were moved to it"
    }
}

dict for {name count} $bank_counts {
    set found [llength [counted_sinks [$block findNet $name]]]
    if {$found != $count} {
        error "clock: $name clocks $found sinks, $count were moved to it"
    }
}

# taps left without a sink
set removed 0
foreach net $balanced_nets {
    if {[llength [tree_sinks $net]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "clock: $removed tap buffers without a sink removed"

# no net shares a name with an instance
set clashes 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        puts "clock: net and instance both named [$inst getName]"
        incr clashes
    }
}
if {$clashes} {
    error "clock: $clashes nets share a name with an instance"
}

# every net of the script at the routing rule that its measurements assumed
if {[info exists clock_ndr] && $clock_ndr} {
    puts "clock: [rule_clock_nets] nets of the trunk, taps and SRAM trees longer than 20 um at double spacing"
}

# Supplies are joined here, since global_connect skips an instance once it is dont_touch:
# the first routed top left 1,157 clock buffers off VDD and VSS.
global_connect

# every buffer of the trunk, the trees and the pads is kept from the timing repair that follows
set kept 0
foreach inst [$block getInsts] {
    if {[string match *clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "clock: $kept clock buffers kept from repair"

