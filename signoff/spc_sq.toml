# Shader program cache sign-off, square derivative

# The derivative shares the RTL, testbench, constraints and the synthesized netlist with the product, and lays
# that netlist out again in a square outline at 1.111 ns, in a build folder of its own.
include = "signoff/spc_sq.limits.toml"
design = "designs/spc_sq.json"

[files]
synth = "build/synth/spc.v"
def = "build/sq/layout/spc.def"
gds = "build/sq/layout/spc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/spc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/spc_shift.sdc"]

# Scan ports
# Each takes 40% of its chain's clock period in the SDC, and chain 15 runs on the slower ring clock, so the core
# clock's share bounds them all.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets in scan shift
[[timing.port]]
name = "hdl_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["axi_*", "upl_*"]
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Every other pin, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Workload power
# The 900 MHz product's goal.
[[goal]]
figure = "power_mw"
max = 39.6

# Committed hand-off views
# The derivative's own views stand in handoff/sq, and each must equal the one that its build has just written.
[[rebuilt]]
committed = "handoff/sq/spc.lef"
built = "build/sq/handoff/spc.lef"

[[rebuilt]]
committed = "handoff/sq/spc_*.lib"
built = "build/sq/handoff/spc_*.lib"

[[rebuilt]]
committed = "handoff/sq/spc_*.sdc"
built = "build/sq/handoff/spc_*.sdc"

[[rebuilt]]
committed = "handoff/sq/pin_order.csv"
built = "build/sq/handoff/pin_order.csv"

# SRAM macros
# The kit's models OR each write into the old word, and the 64x28 ships an empty stub, so the project's own
# models stand in for all three.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed scan flops are swapped in after the floorplan and stitched into 16 chains after a first global placement"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_araddr[6]", "axi_araddr[7]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every fetch is one 256-byte-aligned INCR burst of five 32-byte beats, so the low address, length, size and burst type never change"

# Unread response bit
[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "only bit 1 of the read response tells an error (SLVERR or DECERR), and OKAY and EXOKAY are handled alike"

# Resets
# Once the chains are stitched, the crossing search passes over the shift mode, which only shifts them, so the
# resets have no shift entry (one would match nothing and fail).
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into a two-flop synchronizer of its own domain"

# Register-ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request_q", "u_ring.u_regs.acknowledge_q", "u_ring.u_regs.core_busy_q"]
reason = "four-phase request and acknowledge and the core-reset status, each into a two-flop synchronizer without reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_write_q", "u_ring.u_node.request_address_q", "u_ring.u_node.request_data_q"]
reason = "request held in the ring domain from before the request rises until the acknowledge, and captured in the core domain once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.response_error_q", "u_ring.u_regs.response_data_q"]
reason = "response held in the core domain while the acknowledge is high, and captured in the ring domain on the synchronized acknowledge"

# Ring node number
[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "node number strap, tied at integration and never changed while the clocks run"
