set level $::env(LEVEL)
source flow/common/platform.tcl
# extra arguments of the setup repair after global routing and in the ECO; a level's
# configuration may set them
set setup_repair_args {}
source flow/$level/config.tcl
set out build/$level

set_thread_count $::env(THREADS)

proc read_libraries {corner} {
    global macro_libs
    foreach file [cell_libs $corner] {
        read_liberty $file
    }
    foreach file [dict get $macro_libs $corner] {
        read_liberty $file
    }
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

# a constraint whose object is missing is an error here, not a warning
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set report [sta::redirect_string_end]
    puts -nonewline $report
    if {$failed} {
        error "reading $file: $message"
    }
    set missing [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $report]
    if {$missing > 0} {
        error "$file names $missing objects that do not exist"
    }
}

proc check_constrained {} {
    global waived_endpoints
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    set report [sta::redirect_string_end]
    puts -nonewline $report
    set faults 0
    set waived 0
    set unconstrained 0
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoint} $line]} {
            set unconstrained 1
        } elseif {[regexp {^Warning:} $line]} {
            set unconstrained 0
            incr faults
        } elseif {$unconstrained && [regexp {^\s+(\S+)$} $line -> name]} {
            if {$name in $waived_endpoints} {
                incr waived
            } else {
                incr faults
            }
        }
    }
    puts "constraints: $faults faults, $waived waived endpoints"
    if {$faults > 0} {
        error "timing setup is incomplete"
    }
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl

    # the platform leaves M8 and M9 without resistance, which stops grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {stage} {
    global out
    write_db $out/$stage.odb
}
