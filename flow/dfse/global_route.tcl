# Each SRAM tree's delays, segment by segment, on the placement estimate and on the first
# global routes, beside the mean latency of the flop trees. The two estimates parted by up to
# 197 ps at the banks once routed (run 28), so the report shows where.
proc clock_segments {column} {
    set block [ord::get_db_block]
    set rows {}
    set net [$block findNet clock_sram_${column}_net]
    set iterm [$net getFirstOutput]
    lappend rows "[[$iterm getInst] getName]/A"
    set step 0
    while {[$block findInst clock_sram_${column}_up_$step] ne "NULL"} {
        lappend rows clock_sram_${column}_up_$step/A
        incr step
    }
    lappend rows clock_sram_${column}_drive/A
    set index 0
    while {[$block findInst clock_sram_${column}_leaf_$index] ne "NULL"} {
        set leaf_net [$block findNet clock_sram_${column}_leaf_${index}_net]
        lappend rows clock_sram_${column}_leaf_$index/A
        foreach sink [tree_sinks $leaf_net] {
            regexp {^(.*)/[^/]+$} $sink -> inst_name
            if {[[[$block findInst $inst_name] getMaster] isBlock]} {
                lappend rows $sink
            }
        }
        incr index
    }
    return $rows
}

# Taps without a sink are removed by the clock script, so a missing pin or net reads as --.
proc arrival {pin} {
    set found [sta::find_pin $pin]
    if {$found eq "NULL" || $found eq ""} {
        return --
    }
    return [format %.1f [get_property $found arrival_max_rise]]
}

proc mean_arrival {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return --
    }
    set total 0.0
    set count 0
    foreach name [tree_sinks $net] {
        set value [arrival $name]
        if {$value eq "--"} {
            continue
        }
        set total [expr {$total + $value}]
        incr count
    }
    return [expr {$count ? [format %.1f [expr {$total / $count}]] : "--"}]
}

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend sinks {*}[tree_sinks $gated]
            }
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        }
    }
    return $sinks
}

set segment_report [open $reports/clock_segments.rpt w]
foreach source {placement global_routing} {
    estimate_parasitics -$source
    puts $segment_report "# $source"
    foreach column {0 1 2 3} {
        set flops {}
        foreach group {tap north channel port gate} {
            lappend flops [mean_arrival clock_${group}_${column}_net]
        }
        puts $segment_report "column $column mean arrival of the tap, north, channel, port and gate trees (ps): $flops"
        puts $segment_report "column $column mean arrival at its SRAM clock pins and their write registers: [mean_arrival clock_sram_${column}_net] ps"
    }
    foreach column {0 1 2 3} {
        set row "column $column trunk and tile branch (ps):"
        foreach pin [list clock_tap_$column/A clock_tile_$column/A clock_tile_$column/Y] {
            append row " $pin [arrival $pin]"
        }
        foreach iterm [[[ord::get_db_block] findNet clock_tile_${column}_net] getITerms] {
            if {[$iterm isInputSignal]} {
                append row " [[$iterm getInst] getName]/clk [arrival "[[$iterm getInst] getName]/clk"]"
            }
        }
        puts $segment_report $row
    }
    foreach pin [clock_segments 3] {
        puts $segment_report [format "  %-60s %8s" $pin [arrival $pin]]
    }
}
close $segment_report
estimate_parasitics -global_routing
puts "clock segments of the SRAM trees in $reports/clock_segments.rpt"

# Electrical repair ahead of the incremental route. On global route parasitics the repair
# reroutes every net that it changes, and on the top's 60,000 nets it had not ended its first
# pass after 76 minutes (runs 39 and 41), nor after 18 minutes outside the incremental router
# (trial of run 45 on run 41's clock tree database), since the resizer opens one itself on
# those parasitics. It therefore reads the placement estimate, with the wire resistance and
# capacitance that extraction gives on the long nets (as the ECO stage does), not the
# platform's 0.173 fF/um, and the incremental route then routes the nets that it changed.
if {[info exists groute_repair_design_estimated] && $groute_repair_design_estimated} {
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.40
    estimate_parasitics -placement
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design {*}$repair_design_args
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    detailed_placement -max_displacement $place_displacement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
    # A signal net of two or more pins without a global route would reach the detailed router
    # without guides.
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "global route: [llength $unrouted] nets without a global route after the electrical repair, such as [lrange $unrouted 0 4]"
    }
    set_parasitics
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical_repaired.rpt
}
