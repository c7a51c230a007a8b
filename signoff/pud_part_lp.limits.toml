kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeregfile_32x46 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
min = 14270.0
max = 14273.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 6.4

[[goal]]
figure = "power_mw"
max = 29.6
