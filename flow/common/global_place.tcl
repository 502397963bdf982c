source flow/common/setup.tcl

read_db $out/pdn.odb
read_libraries SS
read_constraints $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $place_dont_use
check_constrained

# port buffers, so that every port sees one known cell
buffer_ports

# buffer_ports passes over an output that case analysis holds constant, such as the top's
# tile scan outputs behind their scan_en gates. Each output whose driver is not a buffer
# that drives the port alone gets one here.
set block [ord::get_db_block]
set output_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ([regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
                          && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1)} {
        continue
    }
    # the driver and any other loads move to a new net, and the port net keeps the buffer alone
    set buffer [odb::dbInst_create $block $output_buffer "output_port_buffer_$added"]
    set inner [odb::dbNet_create $block "output_port_buffer_${added}_in"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    puts "port buffer [$buffer getName] added for [$bterm getName]"
    incr added
}
puts "port buffers added for outputs that buffer_ports left out: $added"

global_placement -timing_driven {*}$place_modes -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/global_place.odb
