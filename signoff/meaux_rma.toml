# ---------------------------------------------------------------------------
# meaux_rma.toml : sign-off configuration, top level
# ---------------------------------------------------------------------------

include  = "signoff/meaux_rma.limits.toml"
design   = "design.json"
patience = 4

# Divided clocks share clk_core's source
related_clocks = [["clk_core", "clk_port", "clk_evt"]]

[files]
synth = "build/meaux_rma/synth/meaux_rma.v"
def   = "build/meaux_rma/6_final.def"
gds   = "build/meaux_rma/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/meaux_rma.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/meaux_rma.shift.sdc"]

# Phase outputs and scan, budgets of the project
[[timing.port]]
name      = "clk_*_phase"
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.2]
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

# Memories and the port partition
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[macro]]
name = "rma_port"
lef  = "build/rma_port/views/rma_port.lef"
gds  = "build/rma_port/6_final.gds"
lib  = { slow = "build/rma_port/views/rma_port_SS.lib", typical = "build/rma_port/views/rma_port_TT.lib", fast = "build/rma_port/views/rma_port_FF.lib" }


# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_port0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; each top chain passes the top's flops before it reaches u_port0's scan_in, which the partition reads only with scan_en high"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain and at each chain's end"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_evt_n", "rst_ring_n"]
to     = ["u_reset_sync.stage", "u_reset_sync.rst_sync_n", "u_clock_gen.u_reset_sync.stage",
          "u_clock_gen.u_reset_sync.rst_sync_n", "u_event_port.u_evt_reset_sync.stage",
          "u_ring_node.u_reset_sync.stage", "u_ring_node.u_reset_sync.rst_sync_n"]
reason = "reset pins, asynchronous to every clock, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_port_n", "rst_ring_n"]
to     = ["u_port*.rst_core_n", "u_port*.rst_port_n", "u_port*.rst_ring_n"]
reason = "reset pins into the partitions, each of which synchronizes them in two-flop chains that its own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.snapshot_request", "u_ring_node.snapshot_ack"]
reason = "request and acknowledge of the status snapshot between clk_core and clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.snapshot"]
reason = "status snapshot, held while its request crosses and loaded into the ring side on the synchronized request"
