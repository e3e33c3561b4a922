include = "signoff/clie_top.limits.toml"
design = "designs/clie_top.json"
patience = 4

[files]
synth = "build/flow/clie_top/synth.v"
odb = "build/flow/clie_top/final.odb"
gds = "build/flow/clie_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "clie_part"
lef = "build/flow/clie_part/views/clie_part.lef"
gds = "build/flow/clie_part/final.gds"
lib = { slow = "build/flow/clie_part/views/clie_part_slow.lib", typical = "build/flow/clie_part/views/clie_part_typical.lib", fast = "build/flow/clie_part/views/clie_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/clie_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clie_top.sdc"]

# register port between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_side.req_level", "u_core_side.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each taken through a two-flop synchronizer on the far clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_side.hold_write", "u_reg_side.hold_addr", "u_reg_side.hold_wdata", "u_cfg.rdata"]
reason = "held by the handshake: the core side captures the request fields after the synchronized request, and the clk_reg side captures the read word after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
