include = "signoff/dfse.limits.toml"
design = "designs/dfse.json"
patience = 4

[files]
synth = "build/dfse/synth.v"
odb = "build/dfse/final.odb"
gds = "build/dfse/final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/dfse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfse_shift.sdc"]

# scan ports in func, where only the capture of a chain's first and last flop is timed
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# structure

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 15, and unused bits read 0 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so only apb_paddr[11:2] is decoded, and no field uses apb_pwdata above bit 15 (interface, APB port and Registers)"

# macros

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "dfse_tile"
lef = "build/dfse_tile/views/dfse_tile.lef"
gds = "build/dfse_tile/final.gds"
lib = { slow = "build/dfse_tile/views/dfse_tile_ss.lib", typical = "build/dfse_tile/views/dfse_tile_tt.lib", fast = "build/dfse_tile/views/dfse_tile_ff.lib" }

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_reset_sync_core.capture_reg", "u_reset_sync_apb.capture_reg"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and are synchronized into their own domain"

# presetn is left out here: the shift constraints time it against pclk, and the command counts
# such an input once, under the reset entry above (named here too, it failed as matching nothing).
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets as synchronous inputs, which the shift constraints time against clk and pclk"

[[crossing]]
scheme = "synchroniser"
from = ["apb_enable_reg", "commit_request_reg", "status_acknowledge_reg", "commit_acknowledge_reg", "status_request_reg"]
reason = "ENABLE, the commit handshake and the status handshake each cross through a dfse_sync"

[[crossing]]
scheme = "qualified"
from = ["g_column[*].u_coef_stage.held_coefs[*]_reg", "held_switch_block[*]_reg"]
reason = "the held set is loaded into the core only after the synchronized commit request, and stays unchanged until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["snapshot[*]_reg", "u_regs.snapshot_fresh_reg", "u_regs.snapshot_configured_reg", "u_regs.snapshot_late_toggle_reg"]
reason = "the status snapshot is captured by the register block only after the synchronized status request, and holds while the request is up"

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop at the floorplan and stitches the chains to these ports after global placement"

# power

[power]
mode = "func"

[[fault]]
name = "drain_without_reset"
patch = "tests/faults/four_state_drain_reset.patch"
command = "python3 scripts/four_state.py dfse"
says = "FAIL four_state dfse"
