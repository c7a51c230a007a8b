include = "signoff/pud_part_lp.limits.toml"
design = "lp/pud_part.json"

[files]
synth = "build/pud_part_lp/synth.v"
odb = "build/pud_part_lp/final.odb"
gds = "build/pud_part_lp/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["flow/pud_part.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/pud_part.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# partition budgets: half the period on each side of the spine registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [-0.015, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [-0.015, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
