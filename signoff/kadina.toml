include = ["signoff/kadina.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/signoff.odb"
gds = "build/flow/signoff.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after global placement"

# CLOCK OFFSETS
[[timing.offset]]
name = ["u_reset_core.second_stage"]
reason = "the output stage of the core reset synchronizer is clocked about 250 ps ahead of the core registers, because it drives clock gate enables, which are clocked ahead of their registers. Its input is the asynchronous assertion from rst_core_n, which the constraints bound by a maximum delay that ignores clock latency. Its output masks rec0_ready, rec1_ready, idx_ready and drain_valid and the valid inputs behind them, and at its release edge it opens those masks while the ready flops and the drain_valid flop are still held low, so no port transfer is launched or captured by its clock. An early launch only adds setup margin to those output paths, and their hold is timed and repaired like any other path"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer in every domain that it clears. rst_reg_n also enters clk_core through a two-flop synchronizer of plain flops (u_port_reset_sync), which closes the ready flops of the record lanes and the index port at a clk_core edge and clears nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_level*", "u_reg_bridge.ack_level*"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.access_write*", "u_reg_bridge.access_addr*", "u_reg_bridge.access_wdata*"]
reason = "the request fields, whose flops take the names of the access ports they drive, are held from before the request level rises until the core has seen it fall, and are used only on the access pulse that follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_rdata*"]
reason = "held while the acknowledge level is high, and loaded into reg_rdata only when the acknowledge synchronizer completes the transfer"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rec0_size[0]", "rec1_size[0]"]
reason = "the record buffer takes whole 128-bit memory words, so only the size bit that selects a second row is used"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words and the two byte-address bits are ignored, as the interface specifies"
