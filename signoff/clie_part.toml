include = "signoff/clie_part.limits.toml"
design = "designs/clie_part.json"

[files]
synth = "build/flow/clie_part/synth.v"
odb = "build/flow/clie_part/final.odb"
gds = "build/flow/clie_part/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/clie_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clie_part.sdc"]

# port budgets, derived in the plan, section Partition port budgets
# inputs from the staging register beside the partition
[[timing.port]]
name = ["smp_valid", "smp_first", "smp_data", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.3]

# inputs across the spine, captured at the pin
[[timing.port]]
name = ["rst_n", "rd_req_valid", "rd_req_group", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.54]

# every other input and every output crosses the spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the top's test pins; nothing inside it changes with test mode, since its clock gates take scan_en"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# each SRAM at the specification's figure for an active bank, on top of the model's own power
macro_mw.fakeram_256x128 = 2.4
macro_mw.fakeram_256x64 = 1.4
