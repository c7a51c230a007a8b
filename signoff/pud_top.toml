include = ["signoff/pud_top.limits.toml", "signoff/pud_top.power.toml"]
design = "design.json"

[files]
synth = "build/pud_top/synth.v"
odb = "build/pud_top/final.odb"
gds = "build/pud_top/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "pud_part"
lef = "build/pud_part/views/pud_part.lef"
gds = "build/pud_part/final.gds"
lib = { slow = "build/pud_part/views/pud_part_SS.lib", typical = "build/pud_part/views/pud_part_TT.lib", fast = "build/pud_part/views/pud_part_FF.lib" }

# the top-level testbench is locked, so tests added since stand in benches of their own
[[extra_bench]]
top = "pud_idle_tb"
files = ["tb/pud_idle_tb.sv"]
plusargs = ["+test=idle_after_reset"]

[[mode]]
name = "func"
sdc = ["flow/pud_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/pud_top.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"
