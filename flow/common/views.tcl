source flow/common/setup.tcl
source flow/common/backend.tcl

set corner $::env(CORNER)
read_db $out/final.odb

# The tile has no macro and so no macro Liberty at TT, which only the top's sign-off reads.
foreach file [cell_libs $corner] {
    read_liberty $file
}
if {[dict exists $macro_libs $corner]} {
    foreach file [dict get $macro_libs $corner] {
        read_liberty $file
    }
} elseif {[llength $macros]} {
    error "no $corner Liberty for the macros"
}

# A clock port's driving cell would be counted into every arc of the model, so it is left
# off here and the level above sees the level's own clock-to-output. The top has two clock
# ports (clk and pclk), the tile one.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports [lindex $args end]
    set kept [lmap port [get_ports $ports] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set name
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] [get_ports $kept]
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics

# extracted parasitics; the platform has one rule set, so every corner gets the same RC
set name [string tolower $corner]
file mkdir $out/views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/views/${design}_$name.spef
read_spef $out/views/${design}_$name.spef

# The source latency is zero, so the model's clock arcs carry the level's own insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$name -cell_name $design $out/views/${design}_$name.lib

# Rectangles of an area that no hole covers, found in slabs across x and merged where
# neighbouring slabs leave the same spans free. Coordinates are database units.
proc uncovered {area holes} {
    lassign $area left bottom right top
    set edges [list $left $right]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    set slab_left $left
    set slab_free {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hole_left hole_bottom hole_right hole_top
            if {$hole_left <= $x0 && $hole_right >= $x1} {
                lappend spans [list $hole_bottom $hole_top]
            }
        }
        set free {}
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span span_bottom span_top
            if {$span_bottom > $y} {
                lappend free [list $y $span_bottom]
            }
            set y [expr {max($y, $span_top)}]
        }
        if {$y < $top} {
            lappend free [list $y $top]
        }
        if {$free ne $slab_free} {
            foreach span $slab_free {
                lappend rectangles [list $slab_left [lindex $span 0] $x0 [lindex $span 1]]
            }
            set slab_left $x0
            set slab_free $free
        }
    }
    foreach span $slab_free {
        lappend rectangles [list $slab_left [lindex $span 0] $right [lindex $span 1]]
    }
    return $rectangles
}

# The abstract's own obstructions cover every occupied layer over the whole block, the
# supply pins on the top layer and the signal pins at the edges too. They are replaced by
# one cover of the die for each layer listed, with a pocket of one pitch around every signal
# pin on it. The pins lie in the core margin, where only their own wires run, so a pocket
# exposes nothing else. A layer left out of the list gets no obstruction.
proc write_obstructions {file layers} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set transposed [list [$die yMin] [$die xMin] [$die yMax] [$die xMax]]

    set text ""
    foreach name $layers {
        set pitch [[[[ord::get_db] getTech] findLayer $name] getPitch]
        set holes {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $name} {
                        lappend holes [list [expr {max([$box xMin] - $pitch, [$die xMin])}] \
                            [expr {max([$box yMin] - $pitch, [$die yMin])}] \
                            [expr {min([$box xMax] + $pitch, [$die xMax])}] \
                            [expr {min([$box yMax] + $pitch, [$die yMax])}]]
                    }
                }
            }
        }

        # slabs along the pins' edge give the fewest rectangles
        set across [uncovered $area $holes]
        set along {}
        foreach rectangle [uncovered $transposed [lmap hole $holes {lmap index {1 0 3 2} {lindex $hole $index}}]] {
            lappend along [lmap index {1 0 3 2} {lindex $rectangle $index}]
        }
        if {[llength $along] < [llength $across]} {
            set across $along
        }
        append text "    LAYER $name ;\n"
        foreach rectangle $across {
            append text [format "      RECT %s ;\n" [lmap value $rectangle {format %.3f [expr {double($value) / $scale}]}]]
        }
    }

    set channel [open $file]
    set lef [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $lef]
    if {$start < 0} {
        error "$file has no obstruction section"
    }
    set channel [open $file w]
    puts -nonewline $channel [string range $lef 0 $start]
    puts -nonewline $channel "  OBS\n$text  END\nEND [$block getName]\nEND LIBRARY\n"
    close $channel
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
    if {[info exists abstract_layers]} {
        write_obstructions $out/views/$design.lef $abstract_layers
    }
    write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/views/$design.v
}
