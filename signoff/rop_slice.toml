include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/1_synth.v"
odb = "build/rop_slice/7_eco.odb"
gds = "build/rop_slice/7_eco.gds"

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

[[allow]]
what = "constant_output"
names = ["err_parity"]
reason = "reserved for the release-table parity check of the ECO and tied low until then"
