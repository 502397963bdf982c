Flow checks on bad input
========================

The flow stops on four faults that CI must catch by the end of the tile's global
placement: a constraint whose object does not exist, an unconstrained endpoint,
an illegal macro and an unconnected supply. Each check was run once on an input
made bad on purpose, and each stopped the stage with an error.

================================  ==========================================  ==========================
Fault                             Bad input                                   Stage and result
================================  ==========================================  ==========================
Constraint matching nothing       tile SDC plus ``set_load 3 [get_ports       global placement, error
                                  nonexistent_port]``                         before any placement
Unconstrained endpoint            tile SDC without the two ``status_*``       global placement, 18
                                  output delays                               faults, error
Illegal macro                     top floorplan with sample bank 1 of tile    ``check_macros``, 3
                                  0 moved onto bank 0 and left PLACED         faults, error
Unconnected supply                top grid of the first floorplan, bank rows  power grid, error
                                  abutting (a real fault, see the top's
                                  floorplan record)
================================  ==========================================  ==========================

Constraint matching nothing::

    [WARNING STA-0366] port 'nonexistent_port' not found.
    Error: global_place.tcl, 5 build/flow/checks/bad_load.sdc names 1 objects that do not exist

Unconstrained endpoint::

    Warning: There are 18 unconstrained endpoints.
      status_coef_busy[0]
      status_coef_busy[1]
      status_sample_busy[0]
    constraints: 18 faults, 0 waived endpoints
    Error: global_place.tcl, 10 timing setup is incomplete

Illegal macro::

    macro g_tile\[0\].u_sample_read.g_bank\[1\].u_bank.u_ram is PLACED, not fixed
    macro g_tile\[0\].u_sample_read.g_bank\[1\].u_bank.u_ram lies outside the core
    macros g_tile\[0\].u_sample_read.g_bank\[0\].u_bank.u_ram and g_tile\[0\].u_sample_read.g_bank\[1\].u_bank.u_ram overlap
    macros: 48 checked, 3 faults
    Error: overlap.tcl, 8 illegal macro placement

Unconnected supply::

    [WARNING PSM-0039] Unconnected instance g_tile\[6\].u_sample_read.g_bank\[2\].u_bank.u_ram_448/VSS at location (653.773um, 461.340um).
    [ERROR PSM-0069] Check connectivity failed on VSS.
    supplies: 2 faults
    Error: pdn.tcl, 7 unconnected supply

The top's scan outputs ``scan_out[0]`` to ``scan_out[31]`` are the only waived
endpoints. They are driven by the tiles, whose chains are not stitched yet, and
a tile's view has no arc to them until then. The waiver lists the 32 names in
the top's settings, so any other unconstrained endpoint still stops the flow.

Clock sinks left without a clock
--------------------------------

The top's clock script stops when a sink that it took off the port's net is
on no tree when the trees are built. It was seen to fire on the script as it
stood before the fix of the SRAM group key, run on run 39's placement at the
clock tree stage::

    clock: 8 SRAM groups share a tree with the 4272 registers that write them
    Error: cts.tcl, 25 clock: 20 sinks left without a clock, such as
      {u_drain.g_pair\[3\].u_address_gate.u_cell/CLK} ... {g_write\[3\].u_write_stage.g_word\[3\].u_copy_gate.u_cell/CLK}

With the fix the same placement forms 20 groups and passes the check.
