include = "signoff/correlator.limits.toml"
design = "designs/correlator_mask.json"

# The chamber mask ECO on the routed top (release 1.3's), with the
# top's locked limits. The detailed checks run on a 2.4 x 1.3 mm die with
# four partitions inside, so every tool gets three times its usual time.
patience = 3

# CI places the partition in a build folder of its own and gives its views
# with -D matcher_views=...
[vars]
matcher_views = "build/matcher/views"
matcher_gds = "build/matcher/6_final.gds"

# The patched RTL, synthesised once with the settings of release 1.0, is the
# reference for equivalence. The layout is the ECO's, on the routed top.
[files]
synth = "build/correlator_mask/1_synth.v"
odb = "build/correlator_mask/6_final.odb"
gds = "build/correlator_mask/6_final.gds"

# One SDC serves both modes and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/correlator/correlator.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/correlator/correlator.sdc"]

# Ports that the specification gives no budget: the scan ports on the south
# edge take the chamber budget on clk_bx, ring_rst_n comes with the ring
# data from the previous node, and the clocks come from the same drivers as
# the data. rst_n gets 1 ns less than the chambers, so that after its tree
# across the die it still reaches the partitions within their 7.0 ns input
# budget.
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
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

# The SRAMs' Liberty view limits their address and mask pins to 0.04 ns of
# slew, below anything a kit cell drives. The SDC's 0.75 ns limit holds them
# instead, and the flow runs on a copy of the view without it.
[[timing.macro_pin]]
name = ["u_sram*/u_macro/addr0", "u_sram*/u_macro/addr1", "u_sram*/u_macro/wmask0"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins lies below the output slew of every kit cell; its timing tables end at that slew, so the setup and hold figures on these pins are extrapolated and, like every SRAM figure, an estimate"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/correlator/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The partition, hardened once and placed four times. Its views come from
# the routed partition, one Liberty file per corner, each written in a
# session of its own.
[[macro]]
name = "matcher"
lef = "$matcher_views/matcher.lef"
gds = "$matcher_gds"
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

# Every flop of the top becomes its scan twin at the floorplan, with its scan
# enable on scan_en, and chains 4 to 7 are stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
         "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
stage = "layout"
reason = "scan flops replace the plain flops of the top at the floorplan and chains 4 to 7 are stitched from scan_in to scan_out after placement, so scan_en must stay low for the netlist to match the RTL"

# Clock domain crossings between clk_bx and ring_clk
# Each single-bit signal enters a two-flop synchroniser. The command words
# are held by the sending side from before its request or acknowledge rises
# until the other side has answered, so they are stable whenever the
# receiving side samples them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_bank.acknowledge", "u_ring.u_config_bank.reset_flag", "u_ring.u_ring_node.request",
        "u_ring.u_ring_node.u_reset_flag_sync.sync_out"]
reason = "four-phase request and acknowledge, and the reset flag and its confirmation, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ring.u_config_bank.bx_active"]
modes = ["func"]
reason = "the ring side learns that rst_n is asserted from a registered copy of it, through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ring_node.held_command", "u_ring.u_ring_node.held_address", "u_ring.u_ring_node.held_data"]
reason = "held by the ring side while its request is high; the clk_bx side copies them only when it accepts the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_bank.result_data"]
reason = "held by the clk_bx side while its acknowledge is high; the ring side takes it only after the synchronised acknowledge"

# The ECO against its start, the routed top. Placement, ports,
# pins, their order and the outline are kept. The clock tree is kept too,
# apart from the four MASK flops that the ECO hangs on the configuration
# bank's gated clock, either on one leaf or, when no leaf keeps the start's
# clock window, behind one clock buffer of their own on the leaves' parent
# net (u_ring/u_config_bank/chamber_mask_clock). The ECO takes filler cells
# out from under its new cells, and only there (build/correlator_mask/
# reports/eco_fillers.txt); the placement item leaves filler out of its
# count.
[frozen]
start = "build/correlator/6_final.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ring/u_config_bank/chamber_mask*"]
reason = "the MASK flops are new sinks of the bank clock that the ECO chose by its timing and the start's clock window, on a leaf or behind the one clock buffer that it may add on the leaves' parent net"

# Size of the change: at most twice the plan's count of cells added and nets
# routed again
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 200
