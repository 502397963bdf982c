# Clock arrivals of the top's trees at SS on an extraction, one line per tree of the clock
# script: sinks, least, mean and greatest arrival, with the SRAM clock pins of each group apart
# from the registers that write them, and the tiles' clock pins. It sets the routed trees
# beside the clock tree stage's estimate and the global routes' figures
# (reports/clock_segments.rpt). Run from the checkout, after the ECO stage's extraction:
#   LEVEL=dfse THREADS=2 SDC=constraints/dfse_func.sdc SOURCE=route SPEF=build/dfse/eco.spef \
#       openroad -no_init -no_splash -exit flow/dfse/clock_extracted.tcl
source flow/common/setup.tcl
source flow/common/backend.tcl
foreach name {SOURCE SPEF} {
    if {![info exists ::env($name)]} {
        error "clock_extracted: $name is not set"
    }
}
if {![file isfile $::env(SPEF)]} {
    error "clock_extracted: no SPEF at $::env(SPEF)"
}
read_libraries SS
read_db $out/$::env(SOURCE).odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

proc sta_name {iterm} {
    return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# register and macro clock pins below a net, through buffers and clock gates; the walk repeats
# tree_sinks of flow/dfse/global_route.tcl and flow/dfse/clock.tcl, which are inputs of the top's
# hashed stages, so sharing it would rebuild the top from its clock tree
proc sinks_below {net} {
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
                lappend sinks {*}[sinks_below $gated]
            }
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend sinks $iterm
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[sinks_below [$output getNet]]
                }
            }
        }
    }
    return $sinks
}

proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "clock_extracted: no pin $name"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_extracted: $name has no clock arrival"
    }
    return $value
}

proc row {label names} {
    if {![llength $names]} {
        return [format "%-34s %6d" $label 0]
    }
    set values [lmap name $names {arrival $name}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%-34s %6d %9.1f %9.1f %9.1f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts [format "%-34s %6s %9s %9s %9s" tree sinks least mean greatest]
set trees 0
foreach column {0 1 2 3} {
    foreach name [list clock_tap_$column clock_north_$column clock_channel_$column \
        clock_port_${column}_drive clock_gate_$column clock_tile_$column] {
        set net [$block findNet ${name}_net]
        if {$net eq "NULL"} {
            continue
        }
        puts [row $name [lmap iterm [sinks_below $net] {sta_name $iterm}]]
        incr trees
    }
    for {set index 0} {[$block findNet clock_sram_${column}_leaf_${index}_net] ne "NULL"} {incr index} {
        set registers {}
        set srams {}
        foreach iterm [sinks_below [$block findNet clock_sram_${column}_leaf_${index}_net]] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend srams [sta_name $iterm]
            } else {
                lappend registers [sta_name $iterm]
            }
        }
        puts [row "clock_sram_${column}_leaf_$index registers" $registers]
        puts [row "clock_sram_${column}_leaf_$index SRAM pins" $srams]
        incr trees
    }
}
if {$trees == 0} {
    error "clock_extracted: none of the clock script's trees found"
}
puts "clock_extracted: $trees trees"
