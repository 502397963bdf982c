set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/dfse/final.v"}]
set tile_netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/dfse_tile/final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/dfse/final.spef"}]
set tile_spef [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : "build/dfse_tile/final.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "build/dfse/views/dfse_func.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set report_dir [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/scripts/flat_timing"}]
file mkdir $report_dir
sta::set_thread_count $threads

set failures {}
proc failed {reason} {
    global failures
    lappend failures $reason
    puts "FAIL  $reason"
}

proc finish {} {
    global failures corner
    if {[llength $failures]} {
        puts "FAIL flat_timing $corner: [llength $failures] faults"
        exit 1
    }
    puts "PASS flat_timing $corner"
    exit 0
}

proc need_file {path what} {
    if {![file isfile $path]} {
        failed "$what $path is missing"
        finish
    }
}

# libraries of one corner; the SRAMs have only a typical view
source flow/common/platform.tcl
if {$corner ni {SS FF}} {
    failed "corner $corner is neither SS nor FF"
    finish
}
foreach file [cell_libs $corner] {
    read_liberty $file
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# both netlists, linked flat through the eight tile instances
need_file $top_netlist "top netlist"
need_file $tile_netlist "tile netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design dfse

set tiles {}
foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "dfse_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort -dictionary $tiles]
puts "flat_timing: $corner, tile instances [join $tiles {, }]"
if {[llength $tiles] != 8} {
    failed "[llength $tiles] tile instances, 8 expected"
}

# The top's parasitics, then the tile's own SPEF once for each copy under its instance path.
# The flow extracts one SPEF a level, since the kit has one set of extraction rules.
# Either can be left out for a trial before routing, which then fails.
# The networks are read whole. Reduced as they were read (read_spef -reduce), the nets across
# the tiles' pins were never joined: on the routed top of run 22, 2,362 drivers stayed partly
# without parasitics and setup read -234.5 ps; read whole, none did, setup read -196.9 ps, and
# the session peaked at 16.0 GB in 12 minutes.
if {$top_spef eq "none"} {
    failed "the top's parasitics were not read (TOP_SPEF=none)"
} else {
    need_file $top_spef "top SPEF"
    read_spef $top_spef
}
if {$tile_spef eq "none"} {
    failed "the tile's parasitics were not read (TILE_SPEF=none)"
} else {
    need_file $tile_spef "tile SPEF"
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}
if {$top_spef ne "none" && $tile_spef ne "none"} {
    set ::clock_tree_built 1
}

# The top's constraints are read as its views resolve them, with the port budgets at a register
# of the top's own mean arrival, as the top is signed off. Read from constraints/ in this flat
# session, they would place the budgets at the mean over the tiles' registers as well.
need_file $sdc "constraints"
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics on every net that has a load
# OpenSTA lists every driver whose net has no parasitics, loaded or not. A driver without a load
# (an unused SRAM output bit, an input port that nothing reads) has no net in the SPEF and needs
# none, so each listed driver is counted only if its net has a load.
# A port's net is the top net of its name.
proc driver_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        return -1
    }
    if {$net eq ""} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
    return [expr {[llength $loads] + [llength $outputs]}]
}

if {$top_spef ne "none" && $tile_spef ne "none"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        failed "the parasitic annotation report could not be read"
    } else {
        set section ""
        set listed 0
        set loaded {}
        set unloaded 0
        set unknown {}
        foreach line [split $annotation "\n"] {
            if {[regexp {^Found \d+ unannotated} $line]} {
                set section missing
            } elseif {[regexp {^Found \d+ partially} $line]} {
                set section partial
            } elseif {$section eq "missing" && [regexp {^ (\S+)$} $line -> name]} {
                incr listed
                set count [driver_loads $name]
                if {$count < 0} {
                    lappend unknown $name
                } elseif {$count == 0} {
                    incr unloaded
                } else {
                    lappend loaded $name
                }
            }
        }
        puts "flat_timing: $missing drivers without parasitics, $unloaded of them without a load; $partial partly without"
        if {$listed != $missing} {
            failed "the annotation report lists $listed of its $missing drivers without parasitics"
        }
        if {[llength $unknown]} {
            failed "[llength $unknown] drivers of the annotation report not found, such as [lindex $unknown 0]"
        }
        if {[llength $loaded]} {
            failed "[llength $loaded] loaded drivers without parasitics, such as [lindex $loaded 0]"
        }
        if {$partial > 0} {
            failed "$partial drivers partly without parasitics"
        }
    }
}

# whole design
if {$corner eq "SS"} {
    set side max
    set check setup
} else {
    set side min
    set check hold
}
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
puts [format "flat_timing: %s at %s, WNS %.1f ps, TNS %.1f ps" $check $corner [expr {$worst * 1e12}] [expr {$total * 1e12}]]
if {$worst < 0} {
    failed [format "%s WNS %.1f ps at %s" $check [expr {$worst * 1e12}] $corner]
}
report_checks -path_delay $side -group_path_count 10 -digits 1 > $report_dir/flat_${check}_[string tolower $corner].rpt

# Loop slack of each engine: the add-compare-select recursion, from the state metric
# registers of one engine back to the same registers.
if {$corner eq "SS"} {
    set rows {}
    foreach tile $tiles {
        for {set engine 0} {$engine < 16} {incr engine} {
            set pattern "$tile/g_engine\\\[$engine\\\].u_engine.state_metric\\\[*\\\]_reg"
            set registers [get_cells -quiet $pattern]
            if {![llength $registers]} {
                continue
            }
            set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
            if {![llength $paths]} {
                failed "$tile engine $engine: [llength $registers] state metric registers but no path among them"
                continue
            }
            set path [lindex $paths 0]
            lappend rows [list $tile $engine [llength $registers] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }

    set file [open $report_dir/engine_loops.txt w]
    puts $file [format "%-18s %6s %9s %9s  %s" tile engine registers slack_ps "worst path"]
    set negative 0
    set least ""
    foreach row $rows {
        lassign $row tile engine count slack from to
        puts $file [format "%-18s %6d %9d %9.1f  %s -> %s" $tile $engine $count $slack $from $to]
        if {$slack < 0} {
            incr negative
        }
        if {$least eq "" || $slack < [lindex $least 3]} {
            set least $row
        }
    }
    close $file
    puts "flat_timing: engine loops in $report_dir/engine_loops.txt"
    if {[llength $rows]} {
        puts [format "flat_timing: %d engine loops, worst %.1f ps in %s engine %d" [llength $rows] \
            [lindex $least 3] [lindex $least 0] [lindex $least 1]]
        set escape {[ \\[ ] \\]}
        set from [get_cells [string map $escape [file dirname [lindex $least 4]]]]
        set to [get_pins [string map $escape [lindex $least 5]]]
        report_checks -from $from -to $to -path_delay max \
            -fields {slew capacitance fanout} -digits 1 > $report_dir/engine_loop_worst.rpt
    }
    if {[llength $rows] != 64} {
        failed "[llength $rows] engine loops timed, 64 expected"
    }
    if {$negative} {
        failed "$negative engine loops with negative slack"
    }
}

finish
