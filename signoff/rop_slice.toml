include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/1_synth.v"
odb = "build/rop_slice/6_final.odb"
gds = "build/rop_slice/6_final.gds"

# Behavioural models with the kit's pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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
