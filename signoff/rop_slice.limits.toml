# Slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 1.0 }

# Outline at RTL freeze: the floorplan at 52% utilization, die 106.812 x 106.920 um
[[goal]]
figure = "die_area_um2"
max = 11421
