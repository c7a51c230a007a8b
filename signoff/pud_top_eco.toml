include = ["signoff/pud_top.limits.toml", "signoff/pud_top.power.toml"]
design = "eco/pud_top.json"

[files]
synth = "build/pud_top_eco/synth.v"
odb = "build/pud_top_eco/final.odb"
gds = "build/pud_top_eco/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "pud_part"
lef = "build/pud_part_eco/views/pud_part.lef"
gds = "build/pud_part_eco/final.gds"
lib = { slow = "build/pud_part_eco/views/pud_part_SS.lib", typical = "build/pud_part_eco/views/pud_part_TT.lib", fast = "build/pud_part_eco/views/pud_part_FF.lib" }
report = "build/signoff/pud_part_eco/report.json"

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

# the change lies inside the partition, so the top keeps its netlist, placement and wiring. The start is
# the frozen top's database after its closing stage and before fill, because without a repair round the
# patched top's final database is the frozen one unchanged, and sign-off does not compare a layout with itself.
[frozen]
start = "build/pud_top/fix.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

# the patch keeps the partition's abstract, and the top's slack at both corners on the patched views,
# so the top takes no repair round and no cell or wire of it changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
