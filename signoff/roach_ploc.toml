include = "signoff/roach_ploc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/roach_ploc/synth/roach_ploc.v"
odb = "build/roach_ploc/final/roach_ploc.odb"
gds = "build/roach_ploc/final/roach_ploc.gds"

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# Modes, with the core period from the design description
[[mode]]
name = "func"
sdc = ["constraints/roach_ploc.func.sdc"]
vars = { LEVEL_DESIGN = "design.json" }

[[mode]]
name = "shift"
sdc = ["constraints/roach_ploc.shift.sdc"]
vars = { LEVEL_DESIGN = "design.json" }

# Clock and reset drivers
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Streams in scan shift, at their functional budgets
[[timing.port]]
name = "leaf_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "node_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports, shifted at 100 MHz and idle in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters its own domain through a two-flop synchronizer on both edges"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["ring_start_reg"]
to = ["u_start_synchronizer.first_stage_reg"]
reason = "start is a level held in the ring control register"

[[crossing]]
scheme = "synchroniser"
from = ["status_request_reg"]
to = ["u_request_synchronizer.first_stage_reg"]
reason = "the status request is the ring side's half of a four-phase handshake and stays high until acknowledged"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["status_acknowledge_reg"]
to = ["u_ring_register.u_acknowledge_synchronizer.first_stage_reg"]
reason = "the acknowledge is the core's half of the four-phase handshake and stays high until the request falls"

[[crossing]]
scheme = "qualified"
from = ["status_word*"]
reason = "the held status word is loaded on the edge that raises the acknowledge and holds until the next request, and the ring side copies it only while the synchronized acknowledge is high"

# Unused leaf beat bits
[[allow]]
what = "unread_input"
names = [
  "leaf_tdata[106]", "leaf_tdata[107]", "leaf_tdata[108]", "leaf_tdata[109]", "leaf_tdata[110]", "leaf_tdata[111]",
  "leaf_tdata[112]", "leaf_tdata[113]", "leaf_tdata[114]", "leaf_tdata[115]", "leaf_tdata[116]", "leaf_tdata[117]",
  "leaf_tdata[118]", "leaf_tdata[119]", "leaf_tdata[120]", "leaf_tdata[121]", "leaf_tdata[122]", "leaf_tdata[123]",
  "leaf_tdata[124]", "leaf_tdata[125]", "leaf_tdata[126]", "leaf_tdata[127]"
]
reason = "a leaf beat carries its box and id in bits 105:0 and the rest is ignored"

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_enable", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops on the floorplan and the chains are stitched after placement, while the RTL ties scan_out low and leaves scan_in unread"
