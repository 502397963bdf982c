source flow/common/setup.tcl
source flow/common/backend.tcl

read_db $out/cts.odb
read_corners {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use $place_dont_use

set reports $out/reports
file mkdir $reports

# first route, whose congestion and paths decide whether detailed routing starts; a level may
# add its own arguments (groute_args)
if {![info exists groute_args]} {
    set groute_args {}
}
pin_access
global_route {*}$groute_args -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_setup_before.rpt

# a level's own steps on the first routes, such as trimming its clock trees
if {[file exists flow/$level/global_route.tcl]} {
    source flow/$level/global_route.tcl
}

# Repair on the routed parasitics, rerouting what it changed. GROUTE_REPAIR=0 leaves it out, and
# so does a level's setting groute_repair 0.
if {(![info exists ::env(GROUTE_REPAIR)] || $::env(GROUTE_REPAIR)) && (![info exists groute_repair] || $groute_repair)} {
    global_route -start_incremental
    if {![info exists groute_repair_design] || $groute_repair_design} {
        if {![info exists repair_design_args]} {
            set repair_design_args {}
        }
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_design {*}$repair_design_args
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    # With buffer removal on, the incremental route after the repair stopped on GRT-0228 (an
    # edge usage of 65534, the router's count run below zero), on the top in run 27 and on the
    # tile at 58% starting utilization. It ran through on both without it.
    set groute_setup_args $setup_repair_args
    if {"-skip_buffer_removal" ni $groute_setup_args} {
        lappend groute_setup_args -skip_buffer_removal
    }
    repair_timing -setup -repair_tns 100 {*}$groute_setup_args
    if {![info exists groute_repair_hold] || $groute_repair_hold} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement -max_displacement $place_displacement
    global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
}
check_placement -verbose

# ASAP7 has no antenna rules, so this is expected to find nothing
check_antennas -report_file $reports/antennas.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out/global_route.odb
