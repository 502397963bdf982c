source flow/common/setup.tcl
source flow/common/backend.tcl

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set swap_file $out/eco_swaps.txt

# Each step runs in a session of its own. Extraction drops the router's patches from the
# database in memory, the swaps must be made before the resizer attaches the global router
# to the database, and detailed routing needs the memory that the timing session holds.
if {$step eq "all"} {
    # A second round starts from the first one's database and its own extraction, because
    # the repair estimates every net that it changes.
    foreach source {route eco} {
        exec env SOURCE=$source SPEF=$out/eco.spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
            flow/common/extract.tcl > $out/extract.log 2>@ stderr
        foreach step {swaps repair} {
            puts "eco: step $step on $source.odb"
            exec env ECO_STEP=$step ECO_SOURCE=$source openroad -no_init -no_splash -exit -threads $::env(THREADS) \
                flow/common/eco.tcl >@ stdout 2>@ stderr
        }

        # With no net changed, the router is not opened; the step only fills the rows again.
        set file [open $out/eco_changed.txt]
        set changed [string trim [read $file]]
        close $file
        set routing [expr {$changed > 0}]
        if {!$routing} {
            puts "eco: no net changed on $source.odb, detailed routing left out"
        }

        # The router can stop with DRT-1231 on a pin of an untouched net. That net's wires are
        # then destroyed as well and routing starts again.
        set cleared {}
        for {set attempt 1} {1} {incr attempt} {
            puts "eco: step route, attempt $attempt"
            set failed [catch {exec env ECO_STEP=route ECO_ROUTING=$routing ECO_CLEARED=$cleared openroad -no_init -no_splash -exit \
                -threads $::env(THREADS) flow/common/eco.tcl 2>@ stderr | tee $out/eco_route.log >@ stdout} message]
            if {!$failed} {
                break
            }
            set file [open $out/eco_route.log]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
            close $file
            if {$attempt == 3 || $pins eq {}} {
                error "detailed routing failed: $message"
            }
            foreach {match pin} $pins {
                lappend cleared $pin
            }
        }
    }
    exit
}

proc read_timing {} {
    global out place_dont_use
    read_corners {SS FF}
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    set_parasitics
    set_dont_use $place_dont_use
    foreach corner {SS FF} {
        read_spef -corner $corner $out/eco.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# SLVT share of the cells, fillers and taps left out
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            continue
        }
        incr cells
        if {$vt eq "SL"} {
            incr slvt
        }
    }
    puts [format "eco: %d cells, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
    return [expr {double($slvt) / $cells}]
}

proc logic_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(FILLER|TAPCELL)} $master]} {
            dict set masters [$inst getName] $master
        }
    }
    return $masters
}

# Clock pins over 50 ps of slew at SS. The specification limits a register's clock pin to 60 ps
# at TT, and this session times SS and FF only; SS slews lie above TT ones (78.8 against 74.9 ps
# on the tile's worst pin of run 33), so 50 ps keeps a margin. The clock tree stage can leave a
# register on a trunk net that drives the leaf buffers (run 33: one flop 36 um from a BUFx12
# that drives twelve BUFx8), where it sees the slew of the whole trunk. Such a pin moves to the
# nearest leaf buffer of the same trunk, one buffer later, as its neighbours are. A pin over
# the mark on a leaf net is reported and left. Returns the nets whose pins changed.
set clock_pin_slew 50
proc repair_clock_pins {} {
    global clock_pin_slew
    set changed {}
    set over 0
    set moved 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_pin_slew} {
            continue
        }
        incr over
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] ok x y
        set best {}
        set best_distance {}
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isOutputSignal] || ![regexp {^BUF} [[$cell getMaster] getName]]} {
                continue
            }
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [$output getAvgXY] ok bx by
                    set distance [expr {abs($bx - $x) + abs($by - $y)}]
                    if {$best eq {} || $distance < $best_distance} {
                        set best [$output getNet]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best eq {}} {
            puts [format "eco: clock pin %s at %.1f ps on the leaf net %s, left" $name $slew [$net getName]]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        dict set changed [$net getName] $net
        dict set changed [$best getName] $best
        incr moved
        puts [format "eco: clock pin %s at %.1f ps moved from %s to %s, %.1f um from its driver" \
            $name $slew [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
    }
    puts "eco: $over clock pins over $clock_pin_slew ps, $moved moved"
    return $changed
}

# Clock pins still over the mark on a leaf net. The top's trees left 246 register and macro
# clock pins over 50 ps at SS on 70 leaf nets, up to 97 ps on flops and 89 ps on SRAMs, on its
# global route parasitics (run 50), against the specification's 60 ps at TT. A leaf net whose
# driver is smaller than the largest clock buffer gets the largest; a net whose driver is
# already that size is split, and its loads beyond the median distance from the driver go to a
# copy of the driver, fed from the same net and placed at their centroid, so that each keeps
# the number of buffers from the root. Their arrivals move by the change in load and wire, and
# the hold and setup repairs below follow. Returns the nets that changed.
proc repair_clock_leaves {} {
    global clock_pin_slew clock_buffers
    set block [ord::get_db_block]
    set db [ord::get_db]
    set largest [lindex $clock_buffers end]
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_pin_slew} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                dict set leaves [$net getName] [list $net [$iterm getInst]]
            }
        }
    }
    set changed {}
    set sized 0
    set split 0
    dict for {name entry} $leaves {
        lassign $entry net driver
        set master [[$driver getMaster] getName]
        set index [lsearch -exact $clock_buffers $master]
        # the clock script marks its own buffers and nets dont_touch for the repairs; this change
        # is made here on purpose, and the marks are put back after it
        set touch [list [$driver isDoNotTouch] [$net isDoNotTouch]]
        $driver setDoNotTouch 0
        $net setDoNotTouch 0
        if {$index >= 0 && $master ne $largest} {
            $driver swapMaster [$db findMaster $largest]
            incr sized
            puts "eco: clock leaf $name, driver [$driver getName] from $master to $largest"
        } else {
            set input {}
            set output {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                } elseif {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            lassign [$output getAvgXY] ok dx dy
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} {
                    continue
                }
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
            }
            if {[llength $loads] < 2} {
                puts "eco: clock leaf $name, one load on the largest driver [$driver getName], left"
                $driver setDoNotTouch [lindex $touch 0]
                $net setDoNotTouch [lindex $touch 1]
                continue
            }
            set loads [lsort -real -index 0 $loads]
            set far [lrange $loads [expr {[llength $loads] / 2}] end]
            set sx 0
            set sy 0
            foreach load $far {
                set sx [expr {$sx + [lindex $load 1]}]
                set sy [expr {$sy + [lindex $load 2]}]
            }
            set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
            $copy setLocation [expr {int($sx / [llength $far])}] [expr {int($sy / [llength $far])}]
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block "${name}_split"]
            $copy_net setSigType CLOCK
            set parent [$input getNet]
            set parent_touch [$parent isDoNotTouch]
            $parent setDoNotTouch 0
            foreach iterm [$copy getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $parent
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $copy_net
                }
            }
            foreach load $far {
                set iterm [lindex $load 3]
                $iterm disconnect
                $iterm connect $copy_net
            }
            dict set changed $name $net
            dict set changed [$copy_net getName] $copy_net
            dict set changed [[$input getNet] getName] [$input getNet]
            incr split
            $parent setDoNotTouch $parent_touch
            $copy setDoNotTouch [lindex $touch 0]
            $copy_net setDoNotTouch [lindex $touch 1]
            puts "eco: clock leaf $name, [llength $far] of [llength $loads] loads to [$copy getName]"
        }
        $driver setDoNotTouch [lindex $touch 0]
        $net setDoNotTouch [lindex $touch 1]
    }
    puts "eco: [dict size $leaves] clock leaf nets over $clock_pin_slew ps, $sized drivers sized up, $split split"
    return $changed
}

# Clock gates whose enable misses setup. A gate's clock comes a gate and a subtree ahead of its
# flops, and the ICGx1 that the RTL names drives the wire to its tree's root: at the top's word
# gates behind sample_valid that hop took 169 ps at SS, and their enables still missed by
# 25.6 ps after every other repair (run 50, review finding C3). Such a gate gets a stronger
# gate of its threshold flavour, and its clock pin as many delay buffers as that saves at its
# tree's root, so that its flops keep their arrival and the enable gains the difference.
# Returns the nets that changed.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc repair_gate_enables {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
    set changed {}
    set repaired 0
    foreach inst [$block getInsts] {
        if {![regexp {^ICGx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set enable [sta::find_pin $name/ENA]
        set slack [get_property $enable slack_max]
        if {![string is double -strict $slack] || $slack >= 0} {
            continue
        }
        set clock [$inst findITerm CLK]
        set gated [[$inst findITerm GCLK] getNet]
        set roots {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lappend roots [sta::find_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            }
        }
        set before [mean_arrival $roots]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_$vt]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch $touch
        set saved [expr {$before - [mean_arrival $roots]}]
        # Pads go in one at a time at the gate's clock pin, until the root is back within half a
        # pad of where it was; a pad at a gate's clock pin gives less than its nominal delay.
        set feed [$clock getNet]
        dict set changed [$feed getName] $feed
        dict set changed [$gated getName] $gated
        lassign [$inst getLocation] x y
        set count 0
        while {[mean_arrival $roots] < $before - 7.0 && $count < 10} {
            set pad_net [odb::dbNet_create $block "[$inst getName]_enable_pad_${count}_net"]
            $pad_net setSigType CLOCK
            set buffer [odb::dbInst_create $block $pad_master "[$inst getName]_enable_pad_$count"]
            $buffer setOrigin $x $y
            $buffer setPlacementStatus PLACED
            set first [$clock getNet]
            $clock disconnect
            [$buffer findITerm A] connect $first
            [$buffer findITerm Y] connect $pad_net
            $clock connect $pad_net
            dict set changed [$pad_net getName] $pad_net
            incr count
        }
        incr repaired
        puts [format "eco: clock gate %s, enable at %.1f ps, ICGx3 saves %.1f ps at its tree's root, %d pads, root %.1f ps against %.1f, enable now %.1f ps" \
            $name $slack $saved $count [mean_arrival $roots] $before [get_property $enable slack_max]]
    }
    puts "eco: $repaired clock gates with a failing enable made stronger and padded"
    return $changed
}

# swaps
# The setup repair is made with threshold swaps only, and this session is thrown away. The
# global router is opened because a swap calls it back (SIGSEGV in addDirtyNet without it),
# but closing it destroys the wires of every net on a swapped cell, which left 344 nets
# open. The swaps are written out and made again on the routed database by the next step.
if {$step eq "swaps"} {
    read_db $out/$::env(ECO_SOURCE).odb
    read_timing
    set before [logic_masters]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 10 -repair_tns 100
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    foreach margin {0 2 5 10} {
        puts "eco: [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]] hold endpoints under $margin ps"
    }
    if {[slvt_share] > $slvt_cap} {
        error "SLVT above [expr {100 * $slvt_cap}]% of cells"
    }

    # The repair also sizes a few cells up, which changes their footprint. Those are left to
    # the next step, where they are placed and routed again.
    set file [open $swap_file w]
    set swapped 0
    dict for {name master} [logic_masters] {
        set previous [dict get $before $name]
        if {$previous eq $master} {
            continue
        }
        if {[regsub {_(L|R|SL)$} $previous ""] eq [regsub {_(L|R|SL)$} $master ""]} {
            puts $file "$name $master"
            incr swapped
        } else {
            puts "eco: $name $previous to $master left out"
        }
    }
    close $file
    puts "eco: $swapped threshold swaps"
    exit
}

# repair
# Slew and hold need new or larger cells. Only those cells are placed, the others stay
# LOCKED, so that the router sees few changed nets (an unlocked legalization moved enough
# cells to reroute 7,090 nets and ran out of memory).
if {$step eq "repair"} {
    read_db $out/$::env(ECO_SOURCE).odb
    set block [ord::get_db_block]
    set swapped 0
    set file [open $swap_file]
    while {[gets $file line] >= 0} {
        lassign [split $line] name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        incr swapped
    }
    close $file
    puts "eco: $swapped threshold swaps made on the routed database"

    read_timing
    slvt_share

    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    # The platform estimates signal wires at 0.173 fF/um, and extraction gives about 0.4 fF
    # per um of net length on the long nets (33.4 fF on the 82 um from input6926). The
    # repair buffers with this estimate, so it takes the extracted figure.
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.40

    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    # after the incremental router is opened, so that it routes the moved pins' nets again
    set clock_changed [repair_clock_pins]
    set clock_changed [dict merge $clock_changed [repair_clock_leaves]]
    set clock_changed [dict merge $clock_changed [repair_gate_enables]]
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 5
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 5
    repair_timing -setup -setup_margin 2 -repair_tns 100 {*}$setup_repair_args
    set over 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $clock_pin_slew} {
            incr over
        }
    }
    puts "eco: $over clock pins over $clock_pin_slew ps after the repair, on this session's estimate of the changed nets"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Unchanged cells are locked for legalization. The level's own displacement limit applies,
    # since the top's repeaters over the bank band land up to 86 um from the nearest row.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    puts "eco: [llength $locked] cells locked"
    detailed_placement -max_displacement $place_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets of new, resized or moved cells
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
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    set unguided 0
    dict for {name net} $changed {
        if {[llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    puts "eco: [dict size $changed] nets on changed cells, $destroyed still had wires, $unguided without guides"
    set file [open $out/eco_changed.txt w]
    puts $file [dict size $changed]
    close $file

    report_worst_slack -max
    report_worst_slack -min
    report_tns
    slvt_share
    write_db $out/eco_placed.odb
    exit
}

# route
# Only the nets without wires are routed.
if {$step eq "route"} {
    read_db $out/eco_placed.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    foreach pin $::env(ECO_CLEARED) {
        regexp {^(.*)/([^/]+)$} $pin -> inst terminal
        set net [[[$block findInst $inst] findITerm $terminal] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: wires of [$net getName] destroyed, its pin $pin had no access point"
    }

    set reports $out/reports
    file mkdir $reports
    if {$::env(ECO_ROUTING)} {
        detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
    }

    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    write_db $out/eco.odb
}
