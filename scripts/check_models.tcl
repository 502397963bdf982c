set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set name [string tolower $corner]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/dfse/views"}]
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/dfse_$name.lib"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$views/dfse.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$views/dfse_$name.spef"}]
set tile_model [expr {[info exists ::env(TILE_MODEL)] ? $::env(TILE_MODEL) : "build/dfse_tile/views/dfse_tile_$name.lib"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dfse_func.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set work_dir build/scripts/check_models
file mkdir $work_dir
sta::set_thread_count $threads

# port groups, and the figures that each must have
set groups {
    sample   {sample_*}           {setup hold}
    decision {decision_*}         {clock_to_output}
    apb      {apb_*}              {setup hold clock_to_output}
    scan     {scan_in* scan_out*} {}
    reset    {rst_n presetn}      {}
}

# The model is written without the derate, which write_timing_model sets aside, while the
# timing here is the sign-off's, with 5% on every cell and net. Each late delay of a routed
# figure is therefore 5/105 of itself above the model's, and each early delay 5/95 of itself
# below it. That share is taken off, and what remains must equal the model's figure to
# within 1 ps of rounding. The model's clock-to-output table grows with the load through the
# driver's resistance alone and leaves out the resistance of the wire from the last driver
# to the port times the port's load. That term is less than the wire's delay, by which a
# clock-to-output may exceed the model in addition.
# Clock uncertainty is a margin that the level above adds to its own clocks, so neither side
# carries it.
set derate 0.05
set rounding 1.0

set failures {}
proc failed {reason} {
    global failures
    lappend failures $reason
    puts "FAIL  $reason"
}

proc finish {} {
    global failures corner
    if {[llength $failures]} {
        puts "FAIL check_models $corner: [llength $failures] faults"
        exit 1
    }
    puts "PASS check_models $corner"
    exit 0
}

foreach {what path} [list model $model netlist $netlist SPEF $spef "tile model" $tile_model] {
    if {![file isfile $path]} {
        failed "$what $path is missing"
    }
}
if {$corner ni {SS FF TT}} {
    failed "corner $corner is not SS, FF or TT"
}
if {[llength $failures]} {
    finish
}

source flow/common/platform.tcl
foreach file [cell_libs $corner] {
    read_liberty $file
}

# model
# The model is instantiated alone under a wrapper with the level's ports, and its arcs are
# read from the timing graph at the load of the constraints.
set declarations {}
set port_names {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range port]} {
        lappend declarations "  $direction $range$port;"
        lappend port_names $port
    } elseif {[llength $port_names] && [regexp {^\s*(wire|[A-Za-z])} $line]} {
        break
    }
}
close $channel
set wrapper $work_dir/wrapper.v
set channel [open $wrapper w]
puts $channel "module dfse_model ([join $port_names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  dfse u_model ([join [lmap port $port_names {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $model
read_verilog $wrapper
link_design dfse_model
set_load 5.0 [all_outputs]
sta::find_delays

# {port {check {clock value}}}, the largest arc of each check and port
set model_figures {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set pin [sta::find_pin u_model/$port_name]
    if {$pin eq "" || $pin eq "NULL"} {
        continue
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        switch [$edge role] {
            setup {set check setup}
            hold {set check hold}
            "Reg Clk to Q" {set check clock_to_output}
            default {continue}
        }
        set clock [regsub {^u_model/} [get_full_name [$edge from_pin]] {}]
        foreach arc [$edge timing_arcs] {
            set value [expr {[tcl::mathfunc::max {*}[$edge arc_delays $arc]] * 1e12}]
            if {![dict exists $model_figures $port_name $check]
                || $value > [lindex [dict get $model_figures $port_name $check] 1]} {
                dict set model_figures $port_name $check [list $clock $value]
            }
        }
    }
    $edges finish
}
puts "check_models: $corner model $model, arcs on [dict size $model_figures] ports"

# routed level
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
read_liberty $tile_model
read_verilog $netlist
link_design dfse
read_spef $spef

# The clock ports' driving cells are left off, as in the views, since the level above
# drives them through its own tree.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    set kept [lmap port [get_ports [lindex $args end]] {
        set port_name [get_full_name $port]
        if {$port_name in $sources} continue
        set port_name
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] [get_ports $kept]
}

# The constraints are read before the clocks are propagated, so that the port budgets stay
# plain delays, which are then replaced by zero at the clock that each port meets.
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# each clock by the port that it enters at, which is the model's clock pin
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}

set inputs {}
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in [dict values $clock_ports]} {
        continue
    }
    set ends [find_timing_paths -from $port -path_delay max]
    if {[llength $ends]} {
        lappend inputs $port_name [get_name [get_property [lindex $ends 0] endpoint_clock]]
    }
}
set outputs {}
foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay max]
    if {[llength $ends]} {
        lappend outputs [get_full_name $port] [get_name [get_property [lindex $ends 0] startpoint_clock]]
    }
}
foreach {port_name clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port_name]
}
foreach {port_name clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port_name]
}

# {port {check {clock value share allowance}}}: setup is data less insertion plus the
# register's setup time and hold the reverse, as write_timing_model defines them, and share
# is the derate's part of the value
set late [expr {1 + $derate}]
set early [expr {1 - $derate}]
set full_figures {}
foreach {port_name clock} $inputs {
    foreach side {max min} check {setup hold} {
        foreach end [find_timing_paths -from [get_ports $port_name] -path_delay $side] {
            set data [expr {[$end data_arrival_time] * 1e12}]
            set insertion [expr {[$end target_clk_delay] * 1e12}]
            set margin [expr {[$end margin] * 1e12}]
            if {$check eq "setup"} {
                set value [expr {$data - $insertion + $margin}]
                set share [expr {$data * (1 - 1 / $late) - $insertion * (1 - 1 / $early)}]
            } else {
                set value [expr {$insertion - $data + $margin}]
                set share [expr {$insertion * (1 - 1 / $late) - $data * (1 - 1 / $early)}]
            }
            if {![dict exists $full_figures $port_name $check]
                || $value > [lindex [dict get $full_figures $port_name $check] 1]} {
                dict set full_figures $port_name $check [list [dict get $clock_ports $clock] $value $share $rounding]
            }
        }
    }
}
foreach {port_name clock} $outputs {
    foreach end [find_timing_paths -to [get_ports $port_name] -path_delay max] {
        set value [expr {[$end data_arrival_time] * 1e12}]
        set share [expr {$value * (1 - 1 / $late)}]
        lassign [lrange [get_property $end points] end-1 end] driver port
        set wire [expr {[get_property $port arrival] - [get_property $driver arrival]}]
        dict set full_figures $port_name clock_to_output \
            [list [dict get $clock_ports $clock] $value $share [expr {$wire + $rounding}]]
    }
}
puts "check_models: $corner routed netlist $netlist with $spef, figures on [dict size $full_figures] ports"

# every port on both sides, each within its tolerance, and the worst of each group
set rows {}
set faults {}
foreach {group patterns required} $groups {
    foreach check {setup hold clock_to_output} {
        set ports 0
        set clocks {}
        set worst_model {}
        set worst_routed {}
        set worst_corrected {}
        foreach port [get_ports $patterns] {
            set port_name [get_full_name $port]
            set in_model [dict exists $model_figures $port_name $check]
            set in_full [dict exists $full_figures $port_name $check]
            if {!$in_model && !$in_full} {
                continue
            }
            incr ports
            if {$in_model != $in_full} {
                lappend faults "$port_name $check [expr {$in_model ? {in the model only} : {missing in the model}}]"
                continue
            }
            lassign [dict get $model_figures $port_name $check] model_clock model_value
            lassign [dict get $full_figures $port_name $check] clock routed share allowance
            dict set clocks $clock 1
            if {$model_clock ne $clock} {
                lappend faults "$port_name $check on $model_clock in the model and $clock here"
            }
            set corrected [expr {$routed - $share}]
            set difference [expr {$corrected - $model_value}]
            if {$difference < -$rounding || $difference > $allowance} {
                lappend faults [format "%s %s: model %.1f ps, routed %.1f ps less %.1f ps of derate leaves %.1f ps, allowed %.1f to %.1f ps" \
                    $port_name $check $model_value $routed $share $difference -$rounding $allowance]
            }
            if {$worst_model eq "" || $model_value > $worst_model} {
                set worst_model $model_value
            }
            if {$worst_routed eq "" || $routed > $worst_routed} {
                set worst_routed $routed
            }
            if {$worst_corrected eq "" || $corrected > [lindex $worst_corrected 0]} {
                set worst_corrected [list $corrected $allowance]
            }
        }
        set clocks [join [dict keys $clocks] ,]
        if {!$ports} {
            if {$check in $required} {
                lappend faults "$group $check: no figure on either side"
                lappend rows [list $group $check - 0 - - - - - missing]
            }
            continue
        }
        if {$worst_model eq "" || $worst_corrected eq ""} {
            lappend rows [list $group $check $clocks $ports - - - - - missing]
            continue
        }
        lassign $worst_corrected corrected allowance
        set difference [expr {abs($corrected - $worst_model) < 0.05 ? 0.0 : $corrected - $worst_model}]
        set result [expr {$difference >= -$rounding && $difference <= $allowance ? "pass" : "FAIL"}]
        lappend rows [list $group $check $clocks $ports [format %.1f $worst_model] [format %.1f $worst_routed] \
            [format %.1f $corrected] [format %.1f $difference] [format %.1f $allowance] $result]
        if {$result ne "pass"} {
            lappend faults [format "%s %s: worst model %.1f ps, routed less derate %.1f ps" $group $check $worst_model $corrected]
        }
    }
}

puts "check_models: routed figures at sign-off's derate, no_derate with the derate's share taken off, diff = no_derate - model"
set format "%-9s %-16s %-9s %6s %9s %10s %10s %8s %7s  %s"
puts [format $format group check clock ports model_ps routed_ps no_derate diff_ps tol_ps result]
foreach row $rows {
    puts [format $format {*}$row]
}
foreach fault [lrange $faults 0 19] {
    failed $fault
}
if {[llength $faults] > 20} {
    failed "[expr {[llength $faults] - 20}] more faults"
}
finish
