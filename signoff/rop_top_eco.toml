include = "signoff/rop_top.limits.toml"
name = "rop_top_eco"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/rop_top/1_synth.v"
odb = "build/rop_top_eco/8_eco.odb"
gds = "build/rop_top_eco/8_eco.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "rop_slice"
lef = "build/rop_slice_eco/views/rop_slice.lef"
gds = "build/rop_slice_eco/8_eco.gds"
report = "build/signoff/rop_slice_eco/report.json"
lib = { slow = "build/rop_slice_eco/views/rop_slice_ss.lib", fast = "build/rop_slice_eco/views/rop_slice_ff.lib", typical = "build/rop_slice_eco/views/rop_slice_tt.lib" }

# Power and the static drop are judged where the requirements state their targets: at SS, 0.63 V, 100 C
[power]
corner = "SS"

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

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["control", "u_status_sync.ack_q", "u_status_sync.request_q"]
reason = "quasi-static control levels into clk, and the snapshot handshake's request and acknowledge, each through a two-flop rop_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_status_sync.u_hresetn_sync.first_stage"]
reason = "the AHB reset's copy into clk is synchronized, while the hclk domain takes hresetn directly, since AHB releases it with hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_rst_sync.first_stage"]
reason = "the asynchronous core reset pin enters through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.held_events_q", "u_status_sync.held_init_done_q", "u_status_sync.held_fragments_q", "u_status_sync.held_waited_q", "u_status_sync.held_stalls_q"]
reason = "snapshot data is held in clk from the request toggle until the acknowledge returns, and hclk loads it only while the synchronized request differs from its acknowledge"

# Ports that the specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block inserts no wait states and never signals an error"

[[allow]]
what = "constant_output"
names = ["wake_id[0]", "wake_id[1]", "wake_id[2]", "wake_id[10]", "wake_id[11]", "wake_id[12]", "wake_id[20]", "wake_id[21]", "wake_id[22]", "wake_id[30]", "wake_id[31]", "wake_id[32]", "wake_id[40]", "wake_id[41]", "wake_id[42]", "wake_id[50]", "wake_id[51]", "wake_id[52]", "wake_id[60]", "wake_id[61]", "wake_id[62]", "wake_id[70]", "wake_id[71]", "wake_id[72]"]
reason = "wake lane n carries only slice n's fragments, so the low three bits of its ID are n"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit word access, and NONSEQ and SEQ alike start a transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 2"

[[allow]]
what = "unread_input"
names = ["frag_data[33]", "frag_data[34]", "frag_data[35]", "frag_data[36]", "frag_data[37]", "frag_data[38]", "frag_data[39]", "frag_data[73]", "frag_data[74]", "frag_data[75]", "frag_data[76]", "frag_data[77]", "frag_data[78]", "frag_data[79]", "frag_data[113]", "frag_data[114]", "frag_data[115]", "frag_data[116]", "frag_data[117]", "frag_data[118]", "frag_data[119]", "frag_data[153]", "frag_data[154]", "frag_data[155]", "frag_data[156]", "frag_data[157]", "frag_data[158]", "frag_data[159]", "frag_data[193]", "frag_data[194]", "frag_data[195]", "frag_data[196]", "frag_data[197]", "frag_data[198]", "frag_data[199]", "frag_data[233]", "frag_data[234]", "frag_data[235]", "frag_data[236]", "frag_data[237]", "frag_data[238]", "frag_data[239]", "frag_data[273]", "frag_data[274]", "frag_data[275]", "frag_data[276]", "frag_data[277]", "frag_data[278]", "frag_data[279]", "frag_data[313]", "frag_data[314]", "frag_data[315]", "frag_data[316]", "frag_data[317]", "frag_data[318]", "frag_data[319]"]
reason = "bits 39 to 33 of each fragment lane are reserved and not read"

# The ECO keeps the signed-off top's outline, pins, logic and every cell's place
[frozen]
start = "build/rop_top/7_eco.odb"
keep = ["outline", "pins", "pin_order", "placement", "logic"]
reason = "the top's RTL is unchanged, so it takes the new slice views and only timing repair"

# The ECO's own targets (see the specification, Release-table parity ECO, ECO targets): at most one buffer for each of the 16 changed slice outputs,
# at most two rerouted nets for each, and no start cell moved, removed or resized
[[goal]]
figure = "cells_added"
max = 16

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
max = 32
