source flow/common/setup.tcl
source flow/common/backend.tcl

read_db $out/global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $out/reports
file mkdir $reports

# detailed routing on the global route's guides; the router's violations are written after
# every iteration, since the top's first iteration alone takes about 90 minutes and its
# violations are the only sign of where it struggles
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1
write_db $out/route_unfilled.odb

# every free site filled, with fillers of each row's threshold flavour and no metal above the rails
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $out/route.odb
