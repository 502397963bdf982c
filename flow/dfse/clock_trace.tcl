# Prints the clock path of the latest sink below each buffer named in NETS, on the clock
# tree stage's database with placement parasitics at SS, one line per cell with the arrival
# at its input and its location. Run from the checkout:
#   LEVEL=dfse THREADS=1 SDC=constraints/dfse_func.sdc NETS="clock_sram_0_leaf_2 clock_tap_2" \
#       openroad -no_init -no_splash -exit flow/dfse/clock_trace.tcl
source flow/common/setup.tcl
source flow/common/backend.tcl
read_libraries SS
read_db $out/[expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "cts"}].odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

proc sta_pin {iterm} {
    return [sta::find_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc walk {iterm} {
    set rows {}
    while {$iterm ne {}} {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] ok x y
        lappend rows [format "%-60s %-22s %8.1f ps  (%.0f, %.0f)" [$inst getName] [[$inst getMaster] getName] \
            [get_property [sta_pin $iterm] arrival_max_rise] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set driver {}
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        set iterm {}
        if {$driver ne {}} {
            foreach other [[$driver getInst] getITerms] {
                if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
                    set iterm $other
                }
            }
        }
    }
    foreach row [lreverse $rows] {
        puts $row
    }
}

# down the latest load at each level, through buffers and clock gates
proc descend {net} {
    while {1} {
        set latest {}
        set latest_arrival -1e9
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set arrival [get_property [sta_pin $iterm] arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival > $latest_arrival} {
                set latest $iterm
                set latest_arrival $arrival
            }
        }
        set inst [$latest getInst]
        set master [$inst getMaster]
        if {[regexp {^ICG} [$master getName]]} {
            set net [[$inst findITerm GCLK] getNet]
        } elseif {[$master isSequential] || [$master isBlock]} {
            return $latest
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
}

foreach name $::env(NETS) {
    set net {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    puts "clock_trace: latest sink below $name"
    walk [descend $net]
}
