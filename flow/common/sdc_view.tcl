source flow/common/setup.tcl
source flow/common/backend.tcl

set mode $::env(MODE)
read_db $out/final.odb
read_corners {SS FF}
foreach corner {SS FF} {
    read_spef -corner $corner $out/views/${design}_[string tolower $corner].spef
}

# The port budgets are placed at the mean clock arrival of the routed tree, so the view is
# written from the routed level and names the register clock pin that the budgets refer to.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/views/${design}_$mode.sdc
