include = "signoff/rop_slice.limits.toml"
name = "rop_slice_eco"
design = "build/eco/src/designs/rop_slice.json"

[files]
synth = "build/rop_slice_eco/1_synth.v"
odb = "build/rop_slice_eco/8_eco.odb"
gds = "build/rop_slice_eco/8_eco.gds"

# Behavioural models with the kit's pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Power and the static drop are judged where the requirements state their targets: at SS, 0.63 V, 100 C
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["constraints/rop_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by placement in the flow"

# Port budgets of the slice, derived from the top placement (see the specification, Per-slice port budgets)
[[timing.port]]
name = ["rls_*"]
modes = ["func"]
input_ns = [0.0, 0.8232]

[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
output_ns = [0.0, 0.8232]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.8232]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.9408]

[[timing.port]]
name = ["in_*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.7056]

[[timing.port]]
name = ["err_*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.7056]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The ECO keeps the signed-off slice's outline, pins and every cell's place
[frozen]
start = "build/rop_slice/7_eco.odb"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the parity ECO adds cells around a locked layout, so that all eight instances and the top keep their floorplan"

# The ECO's own targets (see the specification, Release-table parity ECO, ECO targets): at most the cone stage's own limit of 600 cells,
# at most 1,000 nets rerouted, and no start cell moved, removed or resized
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
