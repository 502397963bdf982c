set design dfse
set clock_port clk

# synthesis
set synth_blackboxes {dfse_tile}
set macros {fakeram_256x128 fakeram_256x64}
set clock_period 1000
set synth_separate_registers {*u_coef_stage* *u_write_stage*}

# floorplan
set aspect_ratio 1.6
set core_margin 1.08
set north_strip 15.0
set west_strip 25.0
set east_margin 5.0
set south_margin 5.0
set tile_channel 9.9
set bank_channel 20.0
set bank_gap 1.0
set bank_row_gap 4.0
set buffer_channel 10.0
set macro_row_halo 2
set macro_lefs [list \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram_256x64.lef \
    build/dfse_tile/views/dfse_tile.lef]
set macro_libs [dict create \
    SS [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib build/dfse_tile/views/dfse_tile_ss.lib] \
    FF [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib build/dfse_tile/views/dfse_tile_ff.lib]]

set waived_endpoints {}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set mesh_pitch 10.8

# placement
set slvt_cap 0.28
set slvt_limit 0.27
# Repeaters on nets that cross the bank band land over the banks, up to 86 um from the
# nearest row, beyond the legalizer's default reach of 27 um.
set place_displacement {120 120}
set place_density 0.60

# The top's cells fill about 1% of its core, so its congestion comes from pin
# density at the bank channels and tile ports, which spreading cannot lower, and
# the routability mode never converged.
set place_modes {}

# scan
# the tiles' 32 chains pass through the top in the RTL, and the flow stitches the top's own
set scan_chains {32 clk 33 clk 34 pclk}
set scan_strips 8
set sync_first_stages {*sync*.capture_reg}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10
# The hold repair stops at a buffer count of 20% of the instances by default. On the top it
# took the hold TNS from -93.7 ns to -0.4 ns over 6,045 endpoints with 14,159 buffers and then
# stopped there (RSZ-0060, run 44), most of them on the sample inputs, whose capture registers
# sit 1,040 ps down the tree and so pay the derate on that insertion against a budget set at
# the mean arrival.
set hold_repair_args {-max_buffer_percent 30}
set clock_ndr 1
# The banks' data pins need 50 ps of hold, and with their clocks at the mean the clock tree
# stage put most of its 14,680 hold buffers around them, 1,300 in some 100 um squares of the
# bank band (run 46), while the bank read into the tiles is the worst setup path. The SRAM
# clocks come this much ahead of the flops. At 60 ps the stage needed 11,981 hold buffers and
# ended hold at +0.2 ps, against 14,680 and -27.7 ps, with setup unchanged (run 47).
set sram_clock_lead 60.0

# Slews were repaired to the limit and then grew past it on routed wires (656 pins at SS in
# run 32), so the repair aims 20% under the limits. The global router leaves long nets on M2
# and M3 (about 40 ohm/um), where 250 um of wire took 280 ps in a trial, so no net runs
# longer than 120 um without a buffer.
set repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 120}

# global route
set route_adjustments {M2-M7 0.25}
# The router's layer assignment left long nets on M2 and M3 (about 40 ohm/um): the bank read
# into g_tile[2] crossed the bank band through an AO21x1 driving 47.4 fF at 402 ps of slew, and
# the first routes read -211.1 ps setup, TNS -30.4 ns and -39.0 ps hold (run 48). With the
# resistance-aware assignment the same clock tree database read -34.5 ps, TNS -1.2 ns and
# -23.7 ps, with no overflow and 4% less wire; its routing took 38.5 minutes on four threads,
# against 10.5 on eight (run 49).
set groute_args {-resistance_aware}
# The electrical repair on global routes took 14 minutes for the first 22,000 of the top's
# 61,000 nets (run 27), and it was left out. Without it a trial at 58% read 446 slew misses on
# global routes, mostly repair buffers driving long wires. On the global routes' parasitics the
# repair had not ended its first pass after 76 minutes (runs 39 and 41). On the placement
# estimate with the extracted wire load (flow/dfse/global_route.tcl) it took seconds and
# inserted 7,018 buffers, but setup fell from -193.5 to -340.4 ps on the routes, at the bank
# read into the tiles, whose repeaters over the bank band were legalized up to 69 um away
# (run 45). It is left out, and slews are repaired on the extraction in the ECO stage, which
# repaired 953 slew misses on the routed top of run 29.
set groute_repair_design 0
set groute_repair_design_estimated 0
# The setup repair on global route parasitics reroutes every net that it changes as well, and
# on run 41's clock tree database it had not ended its first iteration after 20 minutes (run
# 45). The top goes from its first routes to detailed routing, and its setup, hold and slew are
# repaired on the extraction in the ECO stage.
set groute_repair 0
# Its hold repair took 65 minutes and 2,124 buffers, and their legalization cost 120 ps of
# setup (run 23). The top's hold and slew are repaired in its ECO stage instead, on extracted
# parasitics and with the other cells locked.
set groute_repair_hold 0
# In run 27 of the top the setup repair on global routes stopped at its first pass with GRT-0228
# (an edge usage of 65535, the router's count run below zero) while buffer removal was on, and
# ran through without it (-189.4 to -17.4 ps).
set setup_repair_args {-skip_buffer_removal}

# gds
# The platform's fakeram macros come as abstracts only, so their cells stay empty in the GDS.
set macro_gds {build/dfse_tile/final.gds}
set gds_allow_empty {fakeram_256x(128|64)}

# pictures
set image_groups {u_feeder.* g_tile*u_sample_read.* g_pair*u_decision_write.* u_drain.* g_column*u_coef_stage.* u_regs.* u_commit.* u_status.*}
set image_width 700

# views
# The SRAMs have a typical Liberty only, which serves every corner.
dict set macro_libs TT [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib build/dfse_tile/views/dfse_tile_tt.lib]
# M9 holds nothing but the supply straps, which are the abstract's supply pins, so it is left
# without an obstruction.
set abstract_layers {M1 M2 M3 M4 M5 M6 M7 M8}
