include = "signoff/matcher.limits.toml"
design = "designs/matcher.json"

# A trial build elsewhere is judged with -D matcher_build=...
[vars]
matcher_build = "build/matcher"

[files]
synth = "$matcher_build/1_synth.v"
odb = "$matcher_build/6_final.odb"
gds = "$matcher_build/6_final.gds"

# One SDC serves both modes and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/matcher/matcher.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/matcher/matcher.sdc"]

# Partition budgets, from the mean clock arrival. The top keeps 7.0 ns of an
# input cycle and needs outputs 8.0 ns before the next edge. The minimum
# values put the boundary hold on the partition.
[[timing.port]]
name = "*"
input_ns = [-0.1, 7.0]
output_ns = [-0.15, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chain is stitched from scan_in to scan_out after placement, so scan_en must stay low for the netlist to match the RTL"

[[allow]]
what = "unread_input"
names = ["event_data[124]", "event_data[125]", "event_data[126]", "event_data[127]", "event_data[128]",
         "event_data[129]", "event_data[130]", "event_data[131]", "event_data[132]", "event_data[133]"]
reason = "only the low two bits of the BX number enter the LCT word, and the port keeps the whole number so that the top sends the event word unchanged"
