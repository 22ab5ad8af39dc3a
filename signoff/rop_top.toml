include = "signoff/rop_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rop_top/1_synth.v"
odb = "build/rop_top/7_eco.odb"
gds = "build/rop_top/7_eco.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "rop_slice"
lef = "build/rop_slice/views/rop_slice.lef"
gds = "build/rop_slice/7_eco.gds"
lib = { slow = "build/rop_slice/views/rop_slice_ss.lib", fast = "build/rop_slice/views/rop_slice_ff.lib", typical = "build/rop_slice/views/rop_slice_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rop_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's clk and hclk chains stitched by placement in the flow"

# Ports outside the specification's edge budgets
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.2352]

[[timing.port]]
name = ["scan_in[34]"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_out[34]"]
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.588]
