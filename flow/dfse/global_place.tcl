# The plan puts the sample input flops under the sample pins and the decision output flops under
# the decision pins, in the north strip. The placer pulls a decision flop towards the decision
# buffer that feeds it instead: 94 of the 128 lay below the strip, decision_data[6]_reg 296 um
# east and 124 um south of its pin, and that output missed its budget by 32.3 ps on the routed
# top (run 28). Each register of a north-edge port that lies farther than the strip's depth from
# its pin moves under it here, and the legalizer of the placement stage seats it in the strip;
# the long wire then lies on the register's full-cycle input path instead of the port's budget.
# The buffers and inverters between register and pin move with it: with the register alone
# moved, its inverter stayed by the decision buffer and the output crossed the die twice, 383 ps
# short at placement.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north_edge [$die yMax]
set strip_y [expr {$north_edge - round(($north_strip / 2.0) * $scale)}]

# a cell that passes one signal on: a buffer or an inverter
proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# an output's register and the buffers and inverters between it and the port, register first
proc output_register {net} {
    set chain {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq ""} {
            return ""
        }
        if {[[$inst getMaster] isSequential]} {
            return [linsert $chain 0 $inst]
        }
        if {![single_input $inst]} {
            return ""
        }
        lappend chain $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# an input's register, forward through buffers and inverters, one load at each step, to a D
# pin, and the cells between, register first
proc input_register {net} {
    set chain {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return [expr {[[$iterm getMTerm] getName] eq "D" ? [linsert $chain 0 $inst] : ""}]
        }
        if {![single_input $inst]} {
            return ""
        }
        lappend chain $inst
        set net ""
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set net [$output getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set moved 0
set near 0
set without 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] < $north_edge} {
        continue
    }
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set chain [output_register $net]
    } else {
        set chain [input_register $net]
    }
    set register [lindex $chain 0]
    if {$register eq ""} {
        incr without
        puts "port registers: [$bterm getName] reaches no single register through buffers and inverters, and is left where it is"
        continue
    }
    # the register and the buffers and inverters between it and the pin move under the pin,
    # each that lies farther from it than twice the strip's depth
    set far 0
    foreach inst $chain {
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) + abs($north_edge - $y) > 2 * $north_strip * $scale} {
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {$pin_x - $width / 2}] $strip_y
            incr far
        }
    }
    if {$far} {
        incr moved
    } else {
        incr near
    }
}
puts "port registers: $moved ports with cells moved under their pins, $near with all near them, $without without a register"
