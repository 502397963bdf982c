source flow/common/setup.tcl
source flow/common/backend.tcl
source flow/common/vt.tcl

read_db $out/place.odb
read_corners {SS FF}
read_constraints $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# The platform's clock wire estimate is 51 ohm/um, a mix of thin layers, while the tree is
# routed on the upper clock layer at under 20. It is set to that layer so that the builder
# does not space its buffers for wires that the router will not draw.
set_wire_rc -clock -layer $clock_wire_layer

# tree
# Dummy loads are left out, since the builder picks CKINVDC for them, which has no LEF (CTS-0118).
repair_clock_inverters
if {[file exists flow/$level/clock.tcl]} {
    source flow/$level/clock.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load
}
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $place_displacement
estimate_parasitics -placement

set reports $out/reports
file mkdir $reports
report_cts -out_file $reports/cts.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.rpt

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# electrical repair, with the scan nets free as in placement; a level may ask for a margin
# under the limits (repair_design_args)
if {![info exists repair_design_args]} {
    set repair_design_args {}
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}$repair_design_args
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup, then hold at both corners; a level may give the hold repair more room
# (hold_repair_args)
if {![info exists hold_repair_args]} {
    set hold_repair_args {}
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args

# Shift mode holds scan_en and test_mode at 1, which opens the QN to SI stitches and the
# reset bypass to hold checks that the mission mode never sees. Its own constraints are read
# for a hold repair and the mission mode's are read again after it.
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# setup again for whatever the hold buffers cost
repair_timing -setup -repair_tns 100
if {[limit_slvt $slvt_limit] > 0} {
    set_dont_use *_ASAP7_75t_SL
    repair_timing -setup -repair_tns 100
}
detailed_placement -max_displacement $place_displacement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_usage
if {[report_vt] > $slvt_cap} {
    error "SLVT above [expr {100 * $slvt_cap}]% of cells"
}

write_db $out/cts.odb
