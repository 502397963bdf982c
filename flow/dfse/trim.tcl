source flow/common/setup.tcl
source flow/common/backend.tcl

# The top's trim stage, between its clock fix stage and its final stage: the last timing misses
# of the routed top, repaired by ECO on the routed database. On run 60 the sign-off read, on the
# clock fix stage's database:
# - setup -0.9 ps at SS in func, u_drain.beat_addr[4]_reg into the enable of
#   u_drain.g_pair[3].u_address_gate, the only endpoint under +10 ps;
# - hold -8.9 ps at SS, -4.0 ps at TT and -2.8 ps at FF in both modes, scan hops from the
#   sample banks' write data registers of g_tile[6] and g_tile[0] into beat_data SI pins and one
#   drain register (8 endpoints), which the fix stage's repair, timed at SS and FF only and on
#   wire load models for the nets it changed, had left;
# - hold -7.1 ps at FF in shift, presetn into u_reset_sync_apb.capture_reg. The fix stage read
#   the shift constraints on top of the mission ones in one session, and read_sdc adds to what
#   is loaded, so the mission mode's hold false path from presetn stayed and hid that path.
# This stage times the routed database on its own extraction at SS, TT and FF, each mode in a
# session of its own: in func it repairs setup and then hold, in shift hold only, on a second
# extraction of the func step's database, whose changed nets are unrouted and so timed without
# wire. Unchanged cells stay locked, and only the changed nets are routed again.
#
# TRIM_STEP is all (the stage), func, shift or route.

set trim_step [expr {[info exists ::env(TRIM_STEP)] ? $::env(TRIM_STEP) : "all"}]
set openroad [list openroad -no_init -no_splash -exit -threads $::env(THREADS)]

# the sign-off's corners
set trim_corners {SS TT FF}
# margins over the sign-off's zero: the changed nets are timed without wire until they are
# routed, and a routed hold buffer's net adds delay, so the hold margin is the smaller
set trim_setup_margin 5
set trim_hold_margin 5

if {$trim_step eq "all"} {
    exec env SOURCE=fix SPEF=$out/trim.spef {*}$openroad flow/common/extract.tcl > $out/trim_extract.log 2>@ stderr
    puts "trim: step func on fix.odb"
    exec env TRIM_STEP=func {*}$openroad flow/dfse/trim.tcl >@ stdout 2>@ stderr
    exec env SOURCE=trim_func SPEF=$out/trim_func.spef {*}$openroad flow/common/extract.tcl > $out/trim_func_extract.log 2>@ stderr
    puts "trim: step shift on trim_func.odb"
    exec env TRIM_STEP=shift {*}$openroad flow/dfse/trim.tcl >@ stdout 2>@ stderr

    # The router can stop with DRT-1231 on a pin of an untouched net; that net's wires are then
    # destroyed as well and routing starts again, as in the ECO and clock fix stages.
    set cleared {}
    for {set attempt 1} {1} {incr attempt} {
        puts "trim: step route, attempt $attempt"
        set failed [catch {exec env TRIM_STEP=route TRIM_CLEARED=$cleared {*}$openroad \
            flow/dfse/trim.tcl 2>@ stderr | tee $out/trim_route.log >@ stdout} message]
        if {!$failed} {
            break
        }
        set file [open $out/trim_route.log]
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

if {$trim_step in {func shift}} {
    # the shared ECO's SLVT count, through the top's step wrapper; ECO_STEP none runs no step
    set ::env(ECO_STEP) none
    source flow/dfse/eco_step.tcl

    if {$trim_step eq "func"} {
        set source fix
        set spef $out/trim.spef
        set sdc $::env(SDC)
    } else {
        set source trim_func
        set spef $out/trim_func.spef
        set sdc $::env(SHIFT_SDC)
    }
    read_db $out/$source.odb
    set block [ord::get_db_block]
    read_corners $trim_corners
    set ::clock_tree_built 1
    set_parasitics
    set_dont_use $place_dont_use
    foreach corner $trim_corners {
        read_spef -corner $corner $spef
    }
    # The constraints come after the parasitics: at_mean_arrival picks the register nearest the
    # mean clock arrival as the port budgets' reference pin when the file is read, and with no
    # parasitics loaded it picked one whose extracted arrival lies about 10 ps off the mean, so
    # that sample port paths read -13.2 ps of hold that the sign-off reads as met.
    read_constraints $sdc
    set_propagated_clock [all_clocks]

    proc trim_report {when} {
        global trim_corners
        puts "trim: $when"
        foreach corner $trim_corners {
            foreach {kind delay} {setup max hold min} {
                set slack [sta::worst_slack_scene [sta::find_scene $corner] $delay]
                puts [format "trim: %s %s worst slack %.2f ps" $corner $kind [sta::time_sta_ui $slack]]
            }
        }
        report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    }
    trim_report "on the extraction of $source.odb"

    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental

    if {$trim_step eq "func"} {
        repair_timing -setup -setup_margin $trim_setup_margin {*}$setup_repair_args
    }
    repair_timing -hold -hold_margin $trim_hold_margin {*}$hold_repair_args
    trim_report "after the repair, changed nets without wire"
    if {[slvt_share] > $slvt_cap} {
        error "SLVT above [expr {100 * $slvt_cap}]% of cells"
    }

    # unchanged cells locked for legalization, as in the ECO and clock fix stages
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "trim: [llength $locked] cells locked"
    detailed_placement -max_displacement $place_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed {}
    set new 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name]} {
            if {[dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
                continue
            }
        } else {
            incr new
            puts "trim: new [$inst getName] ([[$inst getMaster] getName])"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    global_route -end_incremental
    set destroyed 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "trim: $new new cells, [dict size $changed] nets on changed cells, $destroyed of them had wires"
    if {$trim_step eq "func"} {
        write_db $out/trim_func.odb
    } else {
        write_db $out/trim_placed.odb
    }
    exit
}

if {$trim_step eq "route"} {
    read_db $out/trim_placed.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    foreach pin $::env(TRIM_CLEARED) {
        regexp {^(.*)/([^/]+)$} $pin -> inst terminal
        set net [[[$block findInst $inst] findITerm $terminal] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "trim: wires of [$net getName] destroyed, its pin $pin had no access point"
    }
    set reports $out/reports
    file mkdir $reports
    detailed_route -output_drc $reports/trim_drc.rpt -drc_report_iter_step 10 -verbose 1
    filler_placement $filler_cells
    check_placement -verbose
    write_db $out/trim.odb
    exit
}

error "trim: unknown step $trim_step"
