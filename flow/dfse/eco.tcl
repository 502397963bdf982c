source flow/common/setup.tcl

# The top's ECO stage: the two rounds of flow/common/eco.tcl, each step run through
# flow/dfse/eco_step.tcl (which keeps new names free), with checkpoints kept under the
# stage's input hash (ECO_KEY, given by the Makefile). On this machine a round of the top takes
# hours, and a session can end in the middle of one; the stage then starts again from its last
# checkpoint when its inputs are unchanged, and from the routed database otherwise.
# The steps, their order and their retry on DRT-1231 repeat the loop of flow/common/eco.tcl,
# which the tile's ECO stage runs. That file is an input of the tile's signed-off ECO stage, so
# moving the loop into a shared procedure would rebuild the tile and, through its views, the
# whole top; the copy stays until the tile is next rebuilt for another reason.
set key $::env(ECO_KEY)
set openroad [list openroad -no_init -no_splash -exit -threads $::env(THREADS)]

# A checkpoint is a set of files kept under the key; it is used again only with the same key.
proc kept {name} {
    global out key
    set file $out/eco_$name.key
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    return [expr {$text eq $key}]
}

proc keep {name files} {
    global out key
    foreach file $files {
        file copy -force $out/$file $out/eco_${name}_$file
    }
    set channel [open $out/eco_$name.key w]
    puts $channel $key
    close $channel
    puts "eco: checkpoint $name kept"
}

proc restore {name files} {
    global out key
    foreach file $files {
        file copy -force $out/eco_${name}_$file $out/$file
    }
    puts "eco: checkpoint $name restored from an earlier run with the same inputs ($key)"
}

# Each round keeps its repaired and placed database before routing, and the first round its
# routed database as well.
foreach round {1 2} source {route eco} {
    set placed [list eco_placed.odb eco_changed.txt]
    if {$round == 1 && [kept round1]} {
        restore round1 eco.odb
        continue
    }
    # work done in this round makes every later checkpoint stale
    file delete -force $out/eco_round$round.key $out/eco_round[expr {$round + 1}]_placed.key
    if {[kept round${round}_placed]} {
        restore round${round}_placed $placed
    } else {
        file delete -force $out/eco_round${round}_placed.key
        exec env SOURCE=$source SPEF=$out/eco.spef {*}$openroad flow/common/extract.tcl > $out/extract.log 2>@ stderr
        foreach step {swaps repair} {
            puts "eco: round $round, step $step on $source.odb"
            exec env ECO_STEP=$step ECO_SOURCE=$source {*}$openroad flow/dfse/eco_step.tcl >@ stdout 2>@ stderr
        }
        keep round${round}_placed $placed
    }

    set file [open $out/eco_changed.txt]
    set changed [string trim [read $file]]
    close $file
    set routing [expr {$changed > 0}]
    if {!$routing} {
        puts "eco: no net changed on $source.odb, detailed routing left out"
    }

    set cleared {}
    for {set attempt 1} {1} {incr attempt} {
        puts "eco: round $round, step route, attempt $attempt"
        set failed [catch {exec env ECO_STEP=route ECO_ROUTING=$routing ECO_CLEARED=$cleared {*}$openroad \
            flow/dfse/eco_step.tcl 2>@ stderr | tee $out/eco_route$round.log >@ stdout} message]
        if {!$failed} {
            break
        }
        set file [open $out/eco_route$round.log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {$attempt == 3 || $pins eq {}} {
            error "detailed routing failed: $message"
        }
        foreach {match pin} $pins {
            lappend cleared $pin
        }
    }

    if {$round == 1} {
        keep round1 eco.odb
    }
}
