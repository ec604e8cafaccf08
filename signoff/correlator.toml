include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"

# CI places the partition in a build folder of its own and gives its views
# with -D matcher_views=...
[vars]
matcher_views = "build/matcher/views"

[files]
synth = "build/correlator/1_synth.v"
odb = "build/correlator/3_place.odb"

# One SDC serves both modes and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/correlator/correlator.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/correlator/correlator.sdc"]

# Ports that the specification gives no budget: the reset and the scan
# ports on the south edge take the chamber budget on clk_bx, ring_rst_n
# comes with the ring data from the previous node, and the clocks come from
# the same drivers as the data.
[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["clk_bx", "ring_clk"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/correlator/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The partition, hardened once and placed four times. Its views come from
# the placed partition, one Liberty file per corner.
[[macro]]
name = "matcher"
lef = "$matcher_views/matcher.lef"
lib = { slow = "$matcher_views/matcher_ss.lib", typical = "$matcher_views/matcher_tt.lib", fast = "$matcher_views/matcher_ff.lib" }

# Shift mode keeps the functional budgets of every port; only the clocks
# slow down.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0
