include = "signoff/pud_part.limits.toml"
design = "eco/pud_part.json"

[files]
synth = "build/pud_part_eco/synth.v"
odb = "build/pud_part_eco/final.odb"
gds = "build/pud_part_eco/final.gds"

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
reason = "scan flops are swapped in after synthesis and stitched after placement, the patch's own flops by the ECO"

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

# the top keeps its floorplan, so the patch leaves the partition's outline and pins as they were
[frozen]
start = "build/pud_part/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# the patch copies 81 cells (10 scan flops and 71 gates) and buffers its 62 endpoints (10 new and 32
# rewired register inputs, 20 scan inputs beside new flops) for hold, while repair leaves frozen cells alone
[[goal]]
figure = "cells_added"
max = 150

# each of the 32 rewired window_data inputs frees the last gate of its old cone, with its repair buffer
[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "cells_resized"
max = 0

# frozen cells are locked while the new ones are legalized
[[goal]]
figure = "cells_moved"
max = 0

# 75 frozen nets change pins, and every signal net of the frozen cells within 1 um of a new cell is
# routed again too, because the first route on this partition stopped on a pin that had lost its access
# (DRT-1231); that took the wires of 1,365 cells and 1,697 nets, and the router moves some others
[[goal]]
figure = "nets_rerouted"
max = 2500
