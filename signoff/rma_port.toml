# ---------------------------------------------------------------------------
# rma_port.toml : sign-off configuration, port partition
# ---------------------------------------------------------------------------

include  = "signoff/rma_port.limits.toml"
design   = "designs/rma_port.json"
patience = 2

# Divided clocks share clk_core's source
related_clocks = [["clk_core", "clk_port"]]

[files]
synth = "build/rma_port/synth/rma_port.v"
def   = "build/rma_port/6_final.def"
gds   = "build/rma_port/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rma_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rma_port.shift.sdc"]

# Network port budgets, as at the top's pins
[[timing.port]]
name      = "net_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4


# Core-side budgets of the project: the crossbar's registers sit in the top,
# so most of each 1.111 ns goes to the top's wire
[[timing.port]]
name      = "x*"
modes     = ["func"]
input_ns  = [0.0, 0.78]
output_ns = [0.0, 0.88]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "port_phase"
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

# Lockup latches and an unused mode pin
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain and at each chain end"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no clock mux; the pin keeps the scan interface equal at both levels"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_port_n", "rst_ring_n"]
reason = "reset pins, asynchronous to every clock, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.snapshot_request", "u_ring_node.snapshot_ack"]
reason = "request and acknowledge of the status snapshot between clk_core and clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.snapshot"]
reason = "status snapshot, held while its request crosses and loaded into the ring side on the synchronized request"
