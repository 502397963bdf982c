# The top's final stage: flow/common/final.tcl, with every instance's supply pins joined to
# VDD and VSS as soon as the ECO's database is read. global_connect skips an instance that is
# dont_touch (ODB-0383), and the ECO's copies of split clock leaves take their driver's mark
# when they are made, so the route step's global_connect left them off the supplies: 108
# supply pins of 54 copies on run 59, which the sign-off's grid check failed. The marks are
# lifted for global_connect and put back after it. flow/common/final.tcl is an input of the
# tile's signed-off final stage, so the join is made here and moves into the ECO's route step
# when the tile is next rebuilt for another reason.

# supply pins of placed instances that are on no net of their kind
proc unjoined_supply_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

proc join_supplies {} {
    set before [unjoined_supply_pins]
    set marked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend marked $inst
        }
    }
    global_connect
    foreach inst $marked {
        $inst setDoNotTouch 1
    }
    set after [unjoined_supply_pins]
    puts "final: [llength $before] supply pins joined to their nets, [llength $after] left"
    if {[llength $after]} {
        error "final: supply pins on no net of their kind: [lrange $after 0 9]"
    }
}

rename read_db read_db_as_stored
proc read_db {args} {
    read_db_as_stored {*}$args
    join_supplies
}

source flow/common/final.tcl
