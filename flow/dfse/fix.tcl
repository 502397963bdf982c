source flow/common/setup.tcl
source flow/common/backend.tcl

# The top's clock fix stage, between its ECO stage and its final stage. On run 59 the ECO's
# rounds left the top at -136.1 ps setup and -31.3 ps hold on its extraction, 13 register
# clock pins over the specification's 60 ps at TT and 37 port registers over its 50 ps of port
# skew, all at clock nets that the ECO or the clock tree stage had drawn badly:
# - each tile clock net (clock_tile_<n>_net) kept its driver halfway between two tiles after
#   the first round gave the northern tile a copy of the driver at its pin; the net was routed
#   again as a leaf net, which the global router keeps on the signal layers, and 52 um of it
#   on M3 gave 114 to 161 ps of slew at four tiles' clock pins at SS;
# - split clock leaves put their copies at the centroid of loads up to 130 um apart, on M2;
# - ICGx1 clock gates drive 90 to 105 um to their tree's root, at up to 249 ps of slew, and the
#   drain's block gate launches its own enable through that tree (review finding C3).
# This stage makes those nets short without splitting a leaf again: a tile clock driver moves
# to its tile's pin, so that the long wire is its input net, which the router keeps on M4 to M7;
# a register clock pin over the mark moves to the nearest leaf buffer of the same tree with the
# same arrival; a gate whose enable fails gets the shared ECO's stronger gate and pads; a gate
# tree whose port registers come early is padded to the port registers' mean. Hold and setup
# are repaired after that, and only the changed nets are routed again.
#
# FIX_STEP is all (the stage), edit or route. The edit step runs in a session of its own, as
# the ECO's steps do, since detailed routing needs the memory that the timing session holds.

set fix_step [expr {[info exists ::env(FIX_STEP)] ? $::env(FIX_STEP) : "all"}]
set openroad [list openroad -no_init -no_splash -exit -threads $::env(THREADS)]

if {$fix_step eq "all"} {
    exec env SOURCE=eco SPEF=$out/fix.spef {*}$openroad flow/common/extract.tcl > $out/fix_extract.log 2>@ stderr
    puts "fix: step edit on eco.odb"
    exec env FIX_STEP=edit {*}$openroad flow/dfse/fix.tcl >@ stdout 2>@ stderr

    # The router can stop with DRT-1231 on a pin of an untouched net; that net's wires are then
    # destroyed as well and routing starts again, as in the ECO stage.
    set cleared {}
    for {set attempt 1} {1} {incr attempt} {
        puts "fix: step route, attempt $attempt"
        set failed [catch {exec env FIX_STEP=route FIX_CLEARED=$cleared {*}$openroad \
            flow/dfse/fix.tcl 2>@ stderr | tee $out/fix_route.log >@ stdout} message]
        if {!$failed} {
            break
        }
        set file [open $out/fix_route.log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {$attempt == 3 || $pins eq {}} {
            error "detailed routing failed: $message"
        }
        foreach {match pin} $pins {
            lappend cleared $pin
        }
    }
    exit
}

# The shared ECO's procedures (the gate repair, the SLVT count), through the top's step
# wrapper, which gives a new instance or net a name not yet in the database; ECO_STEP none
# runs none of its steps.
set ::env(ECO_STEP) none
source flow/dfse/eco_step.tcl

# the mark for a register clock pin at SS: the specification's 60 ps holds at TT, and SS slews
# lie about 4% above TT ones on this top (run 59: 106.3 ps against 102.6 ps)
set fix_pin_slew 55.0
# a pin moves only to a leaf whose driver's output arrives this close to its own driver's
set fix_arrival_window 10.0
# and only where that driver is nearer than this and than half the present distance
set fix_pin_reach 40.0
# port registers whose gate tree's mean arrival lies more than this under the mean of all port
# registers get pads at their gate, up to the second figure under the mean (specification: 50 ps)
set fix_port_early 35.0
set fix_port_target 20.0

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc sta_pin {iterm} {
    return [sta::find_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc unmark {objects} {
    set marks {}
    foreach object $objects {
        lappend marks [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    return $marks
}

proc remark {objects marks} {
    foreach object $objects mark $marks {
        $object setDoNotTouch $mark
    }
}

# Tile clock drivers. A tile's clock pin whose net has that pin as its only load gets its
# driver beside it, on the side away from the tile. Returns the nets that changed.
set fix_moved_drivers {}
proc move_tile_clock_drivers {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "dfse_tile"} {
            continue
        }
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        set loads 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq {} || $loads != 1 || ![is_buffer $driver]} {
            puts "fix: tile [$inst getName], clock net [$net getName] left ($loads loads)"
            continue
        }
        lassign [$pin getAvgXY] ok px py
        lassign [[output_iterm $driver] getAvgXY] ok dx dy
        set distance [um [expr {abs($px - $dx) + abs($py - $dy)}]]
        if {$distance < 10.0} {
            puts [format "fix: tile %s, clock driver %s %.1f um from its pin, left" [$inst getName] [$driver getName] $distance]
            continue
        }
        # outside the tile edge that the pin lies on (the clock pin is on the west edge, where
        # the first round's copies stand 2.5 um from their pins)
        set box [$inst getBBox]
        set width [[$driver getMaster] getWidth]
        set height [[$driver getMaster] getHeight]
        set edges [list \
            [list [expr {abs($px - [$box xMin])}] [expr {[$box xMin] - 2 * $width}] [expr {$py - $height / 2}]] \
            [list [expr {abs($px - [$box xMax])}] [expr {[$box xMax] + $width}] [expr {$py - $height / 2}]] \
            [list [expr {abs($py - [$box yMin])}] [expr {$px - $width / 2}] [expr {[$box yMin] - 2 * $height}]] \
            [list [expr {abs($py - [$box yMax])}] [expr {$px - $width / 2}] [expr {[$box yMax] + $height}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] gap x y
        set marks [unmark [list $driver]]
        # the clock script places its buffers FIRM; the driver is legalized with the new cells
        $driver setPlacementStatus PLACED
        $driver setLocation $x $y
        remark [list $driver] $marks
        dict set changed [$net getName] $net
        lappend ::fix_moved_drivers [list $driver $pin]
        set feed [[input_iterm $driver] getNet]
        dict set changed [$feed getName] $feed
        puts [format "fix: tile %s, clock driver %s moved from %.1f um away to its pin (%.1f, %.1f)" \
            [$inst getName] [$driver getName] $distance [um $px] [um $py]]
    }
    return $changed
}

# The tree that a clock buffer belongs to: the first driver up its input nets that is not a
# buffer (a clock gate's output, the clock script's root or a port), memoised.
proc tree_root {inst} {
    global tree_roots
    set name [$inst getName]
    if {[info exists tree_roots($name)]} {
        return $tree_roots($name)
    }
    set root {}
    set input [input_iterm $inst]
    if {$input ne {} && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        set upper {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set upper [$iterm getInst]
            }
        }
        if {$upper eq {}} {
            set root "net:[$net getName]"
        } elseif {[is_buffer $upper]} {
            set root [tree_root $upper]
        } else {
            set root "inst:[$upper getName]"
        }
    }
    set tree_roots($name) $root
    return $root
}

# Clock leaf drivers: buffers whose output net reaches a register clock pin.
proc leaf_drivers {} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [is_buffer [$other getInst]]} {
                dict set drivers [[$other getInst] getName] [$other getInst]
            }
        }
    }
    return $drivers
}

# A leaf driver left with no load goes, with its net; returns its input net, or {}.
proc drop_unloaded {driver net} {
    global fix_dropped
    if {[llength [$net getITerms]] != 1} {
        return {}
    }
    set feed [[input_iterm $driver] getNet]
    puts "fix: clock driver [$driver getName] left without a load, removed with its net [$net getName]"
    set marks [unmark [list $feed]]
    unmark [list $driver $net]
    dict set fix_dropped [$driver getName] 1
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remark [list $feed] $marks
    return $feed
}

# Register clock pins over the mark, flops and SRAMs (a tile's pin is its driver's concern,
# above). Each moves to the nearest leaf driver of its own tree whose output arrives within the
# window of its present driver's, where that driver is nearer than the reach and than half the
# present distance. A driver left with no load goes, with its net. Returns the nets that changed.
set fix_dropped [dict create]
proc move_clock_pins {} {
    global fix_pin_slew fix_arrival_window fix_pin_reach fix_dropped
    set block [ord::get_db_block]
    set drivers [leaf_drivers]
    set candidates {}
    dict for {name inst} $drivers {
        set output [output_iterm $inst]
        lassign [$output getAvgXY] ok x y
        lappend candidates [list $inst [tree_root $inst] [get_property [sta_pin $output] arrival_max_rise] $x $y]
        set inst_name_of($inst) $name
    }
    set changed {}
    set over 0
    set moved 0
    set copied 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $fix_pin_slew} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] getName] eq "dfse_tile"} {
            continue
        }
        incr over
        set name [get_full_name $pin]
        set net [$iterm getNet]
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq {} || ![is_buffer $driver]} {
            puts [format "fix: clock pin %s at %.1f ps, not on a buffer's net, left" $name $slew]
            continue
        }
        set root [tree_root $driver]
        set arrival [get_property [sta_pin [output_iterm $driver]] arrival_max_rise]
        lassign [$iterm getAvgXY] ok px py
        lassign [[output_iterm $driver] getAvgXY] ok dx dy
        set present [um [expr {abs($px - $dx) + abs($py - $dy)}]]
        set best {}
        set best_distance {}
        foreach candidate $candidates {
            lassign $candidate inst croot carrival cx cy
            if {[dict exists $fix_dropped $inst_name_of($inst)]} {
                continue
            }
            if {$inst eq $driver || $croot ne $root || abs($carrival - $arrival) > $fix_arrival_window} {
                continue
            }
            set distance [um [expr {abs($px - $cx) + abs($py - $cy)}]]
            if {$distance < $fix_pin_reach && $distance < $present / 2 && ($best eq {} || $distance < $best_distance)} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq {}} {
            # no leaf of the tree near: a copy of the driver, fed from the driver's own input
            # net (which drives buffers only, so the router keeps it on the clock layers), goes
            # beside the pin, so that the pin keeps its number of buffers from the root
            set feed [[input_iterm $driver] getNet]
            set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_near"]
            $copy setLocation [expr {$px - [[$driver getMaster] getWidth]}] $py
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block "[$net getName]_near"]
            $copy_net setSigType CLOCK
            set marks [unmark [list $feed $net]]
            [input_iterm $copy] connect $feed
            [output_iterm $copy] connect $copy_net
            $iterm disconnect
            $iterm connect $copy_net
            remark [list $feed $net] $marks
            $copy setDoNotTouch [$driver isDoNotTouch]
            $copy_net setDoNotTouch [$net isDoNotTouch]
            dict set changed [$feed getName] $feed
            dict set changed [$net getName] $net
            dict set changed [$copy_net getName] $copy_net
            incr copied
            set inst_name_of($copy) [$copy getName]
            lappend candidates [list $copy $root $arrival [expr {$px - [[$driver getMaster] getWidth]}] $py]
            puts [format "fix: clock pin %s at %.1f ps, %.1f um from %s, no nearer leaf of its tree: on a copy %s beside it" \
                $name $slew $present [$driver getName] [$copy getName]]
            set net_name [$net getName]
            if {[drop_unloaded $driver $net] ne {}} {
                dict unset changed $net_name
            }
            continue
        }
        set target [[output_iterm $best] getNet]
        set marks [unmark [list $net $target]]
        $iterm disconnect
        $iterm connect $target
        remark [list $net $target] $marks
        dict set changed [$net getName] $net
        dict set changed [$target getName] $target
        incr moved
        puts [format "fix: clock pin %s at %.1f ps moved from %s (%.1f um) to %s (%.1f um, arrival %+.1f ps)" \
            $name $slew [$driver getName] $present [$best getName] $best_distance \
            [expr {[get_property [sta_pin [output_iterm $best]] arrival_max_rise] - $arrival}]]
        set net_name [$net getName]
        set feed [drop_unloaded $driver $net]
        if {$feed ne {}} {
            dict unset changed $net_name
            dict set changed [$feed getName] $feed
        }
    }
    puts "fix: $over register clock pins over $fix_pin_slew ps at SS, $moved moved to a nearer leaf, $copied given a copy of their driver"
    return $changed
}

# Hold buffers on failing setup paths. The ECO's second round put seven hold buffers, about
# 300 ps at SS, on the drain's beat address ahead of its block gate's enable, where the
# extraction reads -136.1 ps; through them every hold path has 74 ps or more at FF (run 59),
# the hold repair having judged them on an estimate that the routed clock nets did not keep.
# A repair hold buffer on a failing setup path goes where the hold slack through it exceeds the
# mark; the hold repair that follows puts back what an endpoint then needs, at that endpoint.
# Returns the nets that changed.
set fix_hold_kept 30.0
proc remove_setup_path_hold_buffers {} {
    global fix_hold_kept
    set block [ord::get_db_block]
    set buffers [dict create]
    # the repair's hold buffers by name; a path's points are not read, since expanding a path
    # after the clock changes above stopped the session (SIGSEGV in PathExpanded)
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name] || ![is_buffer $inst]} {
            continue
        }
        set output [sta_pin [output_iterm $inst]]
        set setup [get_property $output slack_max]
        if {![string is double -strict $setup] || $setup >= 0} {
            continue
        }
        set hold [get_property $output slack_min]
        if {![string is double -strict $hold] || $hold <= $fix_hold_kept} {
            puts [format "fix: hold buffer %s on a failing setup path (%.1f ps) kept, hold slack %s" $name $setup $hold]
            continue
        }
        dict set buffers $name 1
    }
    set changed {}
    if {[dict size $buffers] == 0} {
        puts "fix: no hold buffer on a failing setup path to remove"
        return $changed
    }
    # Each buffer's loads go to its input net and the buffer goes with its output net, one at a
    # time, so that a chain of them ends on its first input net. remove_buffers stopped here with
    # GRT-0703 on a net that the incremental router held.
    set inputs {}
    foreach name [dict keys $buffers] {
        set inst [$block findInst $name]
        set input [[input_iterm $inst] getNet]
        set output [[output_iterm $inst] getNet]
        set marks [unmark [list $input $output]]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            $iterm disconnect
            $iterm connect $input
        }
        lappend inputs [$input getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        remark [list $input] [lrange $marks 0 0]
    }
    foreach name $inputs {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set changed $name $net
        }
    }
    puts "fix: [dict size $buffers] hold buffers on failing setup paths removed: [dict keys $buffers]"
    return $changed
}

# Port registers of the core clock: flops on that clock alone that a data input port reaches
# or that reach a data output port through combinational cells, as the specification's port
# skew counts them in the mission mode.
proc port_register_clock_pins {} {
    global clock_port
    set flops [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$iterm ne "NULL" && $iterm ne "" && ![[[$iterm getInst] getMaster] isBlock] && $clocks eq [list $clock_port]} {
            dict set flops [[$iterm getInst] getName] $pin
        }
    }
    # the netlist is walked through combinational cells only; this session has no all_fanout
    set stop {^(SDF|DFF|ICG|DLL|DHL|ASYNC)}
    set pins [dict create]
    set inputs {}
    set outputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        # clock, test and reset ports left out: the resets reach every register through the
        # test mode's reset bypass, which the mission mode holds off
        if {[$bterm getName] in {clk pclk scan_en test_mode rst_n presetn} || [regexp {^scan_(in|out)} [$bterm getName]]
            || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getNet]
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend outputs [$bterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $inputs]} {
        set inputs [lassign $inputs net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $flops $name]} {
                dict set pins $name [dict get $flops $name]
                continue
            }
            if {[[$inst getMaster] isBlock] || [regexp $stop [[$inst getMaster] getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend inputs [$other getNet]
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $outputs]} {
        set outputs [lassign $outputs net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $flops $name]} {
                dict set pins $name [dict get $flops $name]
                continue
            }
            if {[[$inst getMaster] isBlock] || [regexp $stop [[$inst getMaster] getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs [$other getNet]
                }
            }
        }
    }
    return $pins
}

# Gate trees whose port registers come early. The port skew counts each port register's
# arrival against the mean of all of them; a gate whose port registers' mean lies more than
# fix_port_early under that mean gets pads at its clock pin, as the ECO's gate repair places
# them, until its port registers are within fix_port_target of the mean. Returns the nets that
# changed.
proc pad_early_port_gates {} {
    global fix_port_early fix_port_target
    set block [ord::get_db_block]
    set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set pins [port_register_clock_pins]
    set groups [dict create]
    set total 0.0
    set count 0
    dict for {name pin} $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set root {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set root [tree_root [$other getInst]]
                if {![is_buffer [$other getInst]]} {
                    set root "inst:[[$other getInst] getName]"
                }
            }
        }
        dict lappend groups $root $pin
    }
    if {$count == 0} {
        error "fix: no port register found"
    }
    set mean [expr {$total / $count}]
    puts [format "fix: %d port registers, mean arrival %.1f ps at SS" $count $mean]
    set changed {}
    dict for {root members} $groups {
        set group_mean [mean_arrival $members]
        if {$group_mean >= $mean - $fix_port_early} {
            continue
        }
        if {![regexp {^inst:(.*)$} $root -> gate_name] || ![regexp {^ICG} [[[$block findInst $gate_name] getMaster] getName]]} {
            puts [format "fix: %d port registers under %s at %.1f ps, no gate to pad, left" [llength $members] $root $group_mean]
            continue
        }
        set gate [$block findInst $gate_name]
        set clock [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        set count 0
        while {[mean_arrival $members] < $mean - $fix_port_target && $count < 4} {
            set pad_net [odb::dbNet_create $block "${gate_name}_port_pad_${count}_net"]
            $pad_net setSigType CLOCK
            set buffer [odb::dbInst_create $block $pad_master "${gate_name}_port_pad_$count"]
            $buffer setOrigin $x $y
            $buffer setPlacementStatus PLACED
            set first [$clock getNet]
            set marks [unmark [list $first]]
            $clock disconnect
            [$buffer findITerm A] connect $first
            [$buffer findITerm Y] connect $pad_net
            $clock connect $pad_net
            remark [list $first] $marks
            dict set changed [$first getName] $first
            dict set changed [$pad_net getName] $pad_net
            incr count
        }
        puts [format "fix: gate %s, %d port registers at %.1f ps against a mean of %.1f, %d pads, now %.1f ps" \
            $gate_name [llength $members] $group_mean $mean $count [mean_arrival $members]]
    }
    return $changed
}

proc read_fix_timing {sdc} {
    global out
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

if {$fix_step eq "edit"} {
    read_db $out/eco.odb
    set block [ord::get_db_block]
    read_corners {SS FF}
    set ::clock_tree_built 1
    read_fix_timing $::env(SDC)
    set_parasitics
    set_dont_use $place_dont_use
    # The repairs time the nets that the changes below touch on wire load models (EST-0027), as
    # the ECO's repair does: an estimate from placement under the extraction stopped the
    # electrical repair with EST-0104 (inconsistent parasitics state). The hold repair keeps
    # the level's clock tree margin for that.
    foreach corner {SS FF} {
        read_spef -corner $corner $out/fix.spef
    }
    puts "fix: on the extraction of eco.odb"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    slvt_share

    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    # as in the ECO's repair: fillers out, the incremental router open before the first change
    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental

    set clock_changed [move_tile_clock_drivers]
    set clock_changed [dict merge $clock_changed [move_clock_pins]]
    set clock_changed [dict merge $clock_changed [remove_setup_path_hold_buffers]]
    set clock_changed [dict merge $clock_changed [repair_gate_enables]]
    set clock_changed [dict merge $clock_changed [pad_early_port_gates]]
    puts "fix: after the clock changes and before the repairs"
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 5
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $hold_margin
    # shift mode's hold (presetn into the APB reset synchroniser read -2.9 ps at SS on run 59)
    read_fix_timing $::env(SHIFT_SDC)
    repair_timing -hold -hold_margin $hold_margin
    read_fix_timing $::env(SDC)
    repair_timing -setup -setup_margin 2 -repair_tns 100 {*}$setup_repair_args
    set over 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $fix_pin_slew} {
            incr over
            puts [format "fix: clock pin %s at %.1f ps after the repair" [get_full_name $pin] [get_property $pin slew_max]]
        }
    }
    puts "fix: $over register clock pins over $fix_pin_slew ps after the repair, on this session's estimate of the changed nets"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    if {[slvt_share] > $slvt_cap} {
        error "SLVT above [expr {100 * $slvt_cap}]% of cells"
    }

    # unchanged cells locked for legalization, as in the ECO
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [lindex [dict get $placed $name] 1] eq [$inst getLocation]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    puts "fix: [llength $locked] cells locked"
    detailed_placement -max_displacement $place_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach pair $fix_moved_drivers {
        lassign $pair driver pin
        lassign [$pin getAvgXY] ok px py
        lassign [[output_iterm $driver] getAvgXY] ok dx dy
        puts [format "fix: tile clock driver %s legalized %.1f um from its pin" [$driver getName] [um [expr {abs($px - $dx) + abs($py - $dy)}]]]
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name]} {
            lassign [dict get $placed $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    set changed [dict merge $changed $clock_changed]
    global_route -end_incremental
    set destroyed 0
    set unguided 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        if {[llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    puts "fix: [dict size $changed] nets on changed cells, $destroyed still had wires, $unguided without guides"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    write_db $out/fix_placed.odb
    exit
}

if {$fix_step eq "route"} {
    read_db $out/fix_placed.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    foreach pin $::env(FIX_CLEARED) {
        regexp {^(.*)/([^/]+)$} $pin -> inst terminal
        set net [[[$block findInst $inst] findITerm $terminal] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "fix: wires of [$net getName] destroyed, its pin $pin had no access point"
    }
    set reports $out/reports
    file mkdir $reports
    detailed_route -output_drc $reports/fix_drc.rpt -drc_report_iter_step 10 -verbose 1
    filler_placement $filler_cells
    check_placement -verbose
    write_db $out/fix.odb
    exit
}

error "fix: unknown step $fix_step"
