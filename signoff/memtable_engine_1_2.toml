include = "signoff/memtable_engine.limits.toml"
name = "memtable_engine-1.2"
design = "build/eco_1_2/source/design.json"

# Release 1.2: the metal-only ECO's build folder and final layout, the synthesis of the twice-patched RTL, and
# release 1.1's final layout that it started from
[vars]
build = "build/eco_1_2"
base = "build/eco"
layout = "6_final"

[files]
synth = "$build/1_synth.v"
def = "$build/$layout.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan inputs in the functional mode, where scan_en holds the chains off: the shift mode's share of the period,
# which the flow times them with
[[timing.port]]
name = ["scan_in[9]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.43]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizers for its scan twin and stitches the chains after placement; the RTL ties scan_out low"

# Bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["cmd_data[194]", "cmd_data[195]", "cmd_data[196]", "cmd_data[197]", "cmd_data[198]", "cmd_data[199]",
    "cmd_data[200]", "cmd_data[201]", "cmd_data[202]", "cmd_data[203]", "cmd_data[204]", "cmd_data[205]",
    "cmd_data[206]", "cmd_data[207]", "cmd_data[208]", "cmd_data[209]", "cmd_data[210]", "cmd_data[211]",
    "cmd_data[212]", "cmd_data[213]", "cmd_data[214]", "cmd_data[215]", "cmd_data[216]", "cmd_data[217]",
    "cmd_data[218]", "cmd_data[219]", "cmd_data[220]", "cmd_data[221]", "cmd_data[222]", "cmd_data[223]",
    "cmd_data[224]", "cmd_data[225]", "cmd_data[226]", "cmd_data[227]", "cmd_data[228]", "cmd_data[229]",
    "cmd_data[230]", "cmd_data[231]", "cmd_data[232]", "cmd_data[233]", "cmd_data[234]", "cmd_data[235]",
    "cmd_data[236]", "cmd_data[237]", "cmd_data[238]", "cmd_data[239]", "cmd_data[240]", "cmd_data[241]",
    "cmd_data[242]", "cmd_data[243]", "cmd_data[244]", "cmd_data[245]", "cmd_data[246]", "cmd_data[247]",
    "cmd_data[248]", "cmd_data[249]", "cmd_data[250]", "cmd_data[251]", "cmd_data[252]", "cmd_data[253]",
    "cmd_data[254]", "cmd_data[255]"]
reason = "the command word ends at the opcode in bit 193; the upper bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "constant_output"
names = ["flush_tdata[211]", "flush_tdata[212]", "flush_tdata[213]", "flush_tdata[214]", "flush_tdata[215]",
    "flush_tdata[216]", "flush_tdata[217]", "flush_tdata[218]", "flush_tdata[219]", "flush_tdata[220]",
    "flush_tdata[221]", "flush_tdata[222]", "flush_tdata[223]", "flush_tdata[224]", "flush_tdata[225]",
    "flush_tdata[226]", "flush_tdata[227]", "flush_tdata[228]", "flush_tdata[229]", "flush_tdata[230]",
    "flush_tdata[231]", "flush_tdata[232]", "flush_tdata[233]", "flush_tdata[234]", "flush_tdata[235]",
    "flush_tdata[236]", "flush_tdata[237]", "flush_tdata[238]", "flush_tdata[239]", "flush_tdata[240]",
    "flush_tdata[241]", "flush_tdata[242]", "flush_tdata[243]", "flush_tdata[244]", "flush_tdata[245]",
    "flush_tdata[246]", "flush_tdata[247]", "flush_tdata[248]", "flush_tdata[249]", "flush_tdata[250]",
    "flush_tdata[251]", "flush_tdata[252]", "flush_tdata[253]", "flush_tdata[254]", "flush_tdata[255]"]
reason = "a flush beat ends at the first-entry bit 210; the upper bits of the stream are driven low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through a two-stage synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift the tester holds both resets inactive and the scan flops take SI"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase handshake: the request crosses into clk and the acknowledge into apb_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_write_data",
    "u_apb_bridge.response_error", "u_apb_bridge.response_read_data"]
reason = "held stable while the request or the acknowledge is up, and taken only behind the synchronized handshake"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The project's own four-state reset check must see a control output that a lost reset leaves unknown
[[fault]]
patch = "tests/cases/response_valid_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# The scan shift bench must see a chain that skips a flop
[[fault]]
name = "scan_chain_broken"
build = "tclsh tests/cases/scan_chain_broken.tcl build/eco_1_2/views/memtable_engine.v build/eco_1_2/scan_chains.txt"
needs = ["build/eco_1_2/views/memtable_engine.v", "build/eco_1_2/scan_chains.txt"]
command = "make scan-shift BUILD=build/eco_1_2 VIEWS=build/eco_1_2/views"
says = "9 passed, 1 failed"

# The frozen check must see a filler that the ECO moved, and a wire on a held layer that it changed
[[fault]]
name = "filler_moved"
build = "python3 tests/cases/filler_moved.py build/eco_1_2/6_final.def"
needs = ["build/eco_1_2/6_final.def", "build/eco/6_final.def"]
fails = "frozen"

[[fault]]
name = "held_layer_wire_changed"
build = "python3 tests/cases/held_layer_wire_changed.py build/eco_1_2/6_final.def"
needs = ["build/eco_1_2/6_final.def", "build/eco/6_final.def"]
fails = "frozen"

[[fault]]
patch = "tests/cases/nearly_full_threshold.patch"
fails = "bench"

# The sink comparison must see a clock sink whose latency moved
[[fault]]
name = "sink_latency_shifted"
build = "python3 tests/cases/sink_latency_shifted.py build/eco_1_2/reports/sink_latencies.txt"
needs = ["build/eco/reports/sink_latencies.txt", "build/eco_1_2/reports/sink_latencies.txt"]
command = "python3 eco/compare_latency.py build/eco/reports/sink_latencies.txt build/eco_1_2/reports/sink_latencies.txt build/eco_1_2/reports/clock_change_fault.txt --max-ps 1"
says = "sink latencies beyond the bound of 1.0 ps"

# The route comparison must see a base net that the ECO rerouted without listing it
[[fault]]
name = "unlisted_net_rerouted"
build = "python3 tests/cases/unlisted_net_rerouted.py build/eco_1_2/6_final.def build/eco_1_2/6_1_changed_nets.txt"
needs = ["build/eco/6_final.def", "build/eco_1_2/6_final.def", "build/eco_1_2/6_1_changed_nets.txt"]
command = "python3 eco/compare_routes.py build/eco/6_final.def build/eco_1_2/6_final.def build/eco_1_2/reports/6_routes_fault.txt build/eco_1_2/6_1_changed_nets.txt --listed-only"
says = "rerouted nets are not in build/eco_1_2/6_1_changed_nets.txt"

# The mask comparison must see a shape on a layer that the metal-only ECO holds
[[fault]]
name = "held_layer_shape_added"
build = "python3 tests/cases/held_layer_shape_added.py build/eco_1_2/6_final.gds"
needs = ["build/eco/6_final.gds", "build/eco_1_2/6_final.gds"]
command = "python3 eco/mask_xor.py build/eco/6_final.gds build/eco_1_2/6_final.gds build/eco_1_2/reports/masks_fault.txt --allow M1 M2 M3 M4 V0 V1 V2 V3"
says = "layers outside the allowed set differ"

# Power sources, written by scripts/power_sources from the routed DEF: run it again when the grid or the die
# changes. Each rail's bumps stand on a 50 um grid and land on its M9 straps as 16 um pads.
[power]
sources.VDD = [
    ["M9", 39.660, 17.000],
    ["M9", 39.660, 21.000],
    ["M9", 39.660, 25.000],
    ["M9", 39.660, 29.000],
    ["M9", 39.660, 33.000],
    ["M9", 39.660, 67.000],
    ["M9", 39.660, 71.000],
    ["M9", 39.660, 75.000],
    ["M9", 39.660, 79.000],
    ["M9", 39.660, 83.000],
    ["M9", 39.660, 117.000],
    ["M9", 39.660, 121.000],
    ["M9", 39.660, 125.000],
    ["M9", 39.660, 129.000],
    ["M9", 39.660, 133.000],
    ["M9", 39.660, 167.000],
    ["M9", 39.660, 171.000],
    ["M9", 39.660, 175.000],
    ["M9", 39.660, 179.000],
    ["M9", 39.660, 183.000],
    ["M9", 89.660, 17.000],
    ["M9", 89.660, 21.000],
    ["M9", 89.660, 25.000],
    ["M9", 89.660, 29.000],
    ["M9", 89.660, 33.000],
    ["M9", 89.660, 67.000],
    ["M9", 89.660, 71.000],
    ["M9", 89.660, 75.000],
    ["M9", 89.660, 79.000],
    ["M9", 89.660, 83.000],
    ["M9", 89.660, 117.000],
    ["M9", 89.660, 121.000],
    ["M9", 89.660, 125.000],
    ["M9", 89.660, 129.000],
    ["M9", 89.660, 133.000],
    ["M9", 89.660, 167.000],
    ["M9", 89.660, 171.000],
    ["M9", 89.660, 175.000],
    ["M9", 89.660, 179.000],
    ["M9", 89.660, 183.000],
    ["M9", 139.660, 17.000],
    ["M9", 139.660, 21.000],
    ["M9", 139.660, 25.000],
    ["M9", 139.660, 29.000],
    ["M9", 139.660, 33.000],
    ["M9", 139.660, 67.000],
    ["M9", 139.660, 71.000],
    ["M9", 139.660, 75.000],
    ["M9", 139.660, 79.000],
    ["M9", 139.660, 83.000],
    ["M9", 139.660, 117.000],
    ["M9", 139.660, 121.000],
    ["M9", 139.660, 125.000],
    ["M9", 139.660, 129.000],
    ["M9", 139.660, 133.000],
    ["M9", 139.660, 167.000],
    ["M9", 139.660, 171.000],
    ["M9", 139.660, 175.000],
    ["M9", 139.660, 179.000],
    ["M9", 139.660, 183.000],
    ["M9", 189.660, 17.000],
    ["M9", 189.660, 21.000],
    ["M9", 189.660, 25.000],
    ["M9", 189.660, 29.000],
    ["M9", 189.660, 33.000],
    ["M9", 189.660, 67.000],
    ["M9", 189.660, 71.000],
    ["M9", 189.660, 75.000],
    ["M9", 189.660, 79.000],
    ["M9", 189.660, 83.000],
    ["M9", 189.660, 117.000],
    ["M9", 189.660, 121.000],
    ["M9", 189.660, 125.000],
    ["M9", 189.660, 129.000],
    ["M9", 189.660, 133.000],
    ["M9", 189.660, 167.000],
    ["M9", 189.660, 171.000],
    ["M9", 189.660, 175.000],
    ["M9", 189.660, 179.000],
    ["M9", 189.660, 183.000],
    ["M9", 239.660, 17.000],
    ["M9", 239.660, 21.000],
    ["M9", 239.660, 25.000],
    ["M9", 239.660, 29.000],
    ["M9", 239.660, 33.000],
    ["M9", 239.660, 67.000],
    ["M9", 239.660, 71.000],
    ["M9", 239.660, 75.000],
    ["M9", 239.660, 79.000],
    ["M9", 239.660, 83.000],
    ["M9", 239.660, 117.000],
    ["M9", 239.660, 121.000],
    ["M9", 239.660, 125.000],
    ["M9", 239.660, 129.000],
    ["M9", 239.660, 133.000],
    ["M9", 239.660, 167.000],
    ["M9", 239.660, 171.000],
    ["M9", 239.660, 175.000],
    ["M9", 239.660, 179.000],
    ["M9", 239.660, 183.000],
    ["M9", 289.660, 17.000],
    ["M9", 289.660, 21.000],
    ["M9", 289.660, 25.000],
    ["M9", 289.660, 29.000],
    ["M9", 289.660, 33.000],
    ["M9", 289.660, 67.000],
    ["M9", 289.660, 71.000],
    ["M9", 289.660, 75.000],
    ["M9", 289.660, 79.000],
    ["M9", 289.660, 83.000],
    ["M9", 289.660, 117.000],
    ["M9", 289.660, 121.000],
    ["M9", 289.660, 125.000],
    ["M9", 289.660, 129.000],
    ["M9", 289.660, 133.000],
    ["M9", 289.660, 167.000],
    ["M9", 289.660, 171.000],
    ["M9", 289.660, 175.000],
    ["M9", 289.660, 179.000],
    ["M9", 289.660, 183.000],
    ["M9", 339.660, 17.000],
    ["M9", 339.660, 21.000],
    ["M9", 339.660, 25.000],
    ["M9", 339.660, 29.000],
    ["M9", 339.660, 33.000],
    ["M9", 339.660, 67.000],
    ["M9", 339.660, 71.000],
    ["M9", 339.660, 75.000],
    ["M9", 339.660, 79.000],
    ["M9", 339.660, 83.000],
    ["M9", 339.660, 117.000],
    ["M9", 339.660, 121.000],
    ["M9", 339.660, 125.000],
    ["M9", 339.660, 129.000],
    ["M9", 339.660, 133.000],
    ["M9", 339.660, 167.000],
    ["M9", 339.660, 171.000],
    ["M9", 339.660, 175.000],
    ["M9", 339.660, 179.000],
    ["M9", 339.660, 183.000]
]
sources.VSS = [
    ["M9", 14.660, 42.000],
    ["M9", 14.660, 46.000],
    ["M9", 14.660, 50.000],
    ["M9", 14.660, 54.000],
    ["M9", 14.660, 58.000],
    ["M9", 14.660, 92.000],
    ["M9", 14.660, 96.000],
    ["M9", 14.660, 100.000],
    ["M9", 14.660, 104.000],
    ["M9", 14.660, 108.000],
    ["M9", 14.660, 142.000],
    ["M9", 14.660, 146.000],
    ["M9", 14.660, 150.000],
    ["M9", 14.660, 154.000],
    ["M9", 14.660, 158.000],
    ["M9", 64.660, 42.000],
    ["M9", 64.660, 46.000],
    ["M9", 64.660, 50.000],
    ["M9", 64.660, 54.000],
    ["M9", 64.660, 58.000],
    ["M9", 64.660, 92.000],
    ["M9", 64.660, 96.000],
    ["M9", 64.660, 100.000],
    ["M9", 64.660, 104.000],
    ["M9", 64.660, 108.000],
    ["M9", 64.660, 142.000],
    ["M9", 64.660, 146.000],
    ["M9", 64.660, 150.000],
    ["M9", 64.660, 154.000],
    ["M9", 64.660, 158.000],
    ["M9", 114.660, 42.000],
    ["M9", 114.660, 46.000],
    ["M9", 114.660, 50.000],
    ["M9", 114.660, 54.000],
    ["M9", 114.660, 58.000],
    ["M9", 114.660, 92.000],
    ["M9", 114.660, 96.000],
    ["M9", 114.660, 100.000],
    ["M9", 114.660, 104.000],
    ["M9", 114.660, 108.000],
    ["M9", 114.660, 142.000],
    ["M9", 114.660, 146.000],
    ["M9", 114.660, 150.000],
    ["M9", 114.660, 154.000],
    ["M9", 114.660, 158.000],
    ["M9", 164.660, 42.000],
    ["M9", 164.660, 46.000],
    ["M9", 164.660, 50.000],
    ["M9", 164.660, 54.000],
    ["M9", 164.660, 58.000],
    ["M9", 164.660, 92.000],
    ["M9", 164.660, 96.000],
    ["M9", 164.660, 100.000],
    ["M9", 164.660, 104.000],
    ["M9", 164.660, 108.000],
    ["M9", 164.660, 142.000],
    ["M9", 164.660, 146.000],
    ["M9", 164.660, 150.000],
    ["M9", 164.660, 154.000],
    ["M9", 164.660, 158.000],
    ["M9", 214.660, 42.000],
    ["M9", 214.660, 46.000],
    ["M9", 214.660, 50.000],
    ["M9", 214.660, 54.000],
    ["M9", 214.660, 58.000],
    ["M9", 214.660, 92.000],
    ["M9", 214.660, 96.000],
    ["M9", 214.660, 100.000],
    ["M9", 214.660, 104.000],
    ["M9", 214.660, 108.000],
    ["M9", 214.660, 142.000],
    ["M9", 214.660, 146.000],
    ["M9", 214.660, 150.000],
    ["M9", 214.660, 154.000],
    ["M9", 214.660, 158.000],
    ["M9", 264.660, 42.000],
    ["M9", 264.660, 46.000],
    ["M9", 264.660, 50.000],
    ["M9", 264.660, 54.000],
    ["M9", 264.660, 58.000],
    ["M9", 264.660, 92.000],
    ["M9", 264.660, 96.000],
    ["M9", 264.660, 100.000],
    ["M9", 264.660, 104.000],
    ["M9", 264.660, 108.000],
    ["M9", 264.660, 142.000],
    ["M9", 264.660, 146.000],
    ["M9", 264.660, 150.000],
    ["M9", 264.660, 154.000],
    ["M9", 264.660, 158.000],
    ["M9", 314.660, 42.000],
    ["M9", 314.660, 46.000],
    ["M9", 314.660, 50.000],
    ["M9", 314.660, 54.000],
    ["M9", 314.660, 58.000],
    ["M9", 314.660, 92.000],
    ["M9", 314.660, 96.000],
    ["M9", 314.660, 100.000],
    ["M9", 314.660, 104.000],
    ["M9", 314.660, 108.000],
    ["M9", 314.660, 142.000],
    ["M9", 314.660, 146.000],
    ["M9", 314.660, 150.000],
    ["M9", 314.660, 154.000],
    ["M9", 314.660, 158.000],
    ["M9", 364.660, 42.000],
    ["M9", 364.660, 46.000],
    ["M9", 364.660, 50.000],
    ["M9", 364.660, 54.000],
    ["M9", 364.660, 58.000],
    ["M9", 364.660, 92.000],
    ["M9", 364.660, 96.000],
    ["M9", 364.660, 100.000],
    ["M9", 364.660, 104.000],
    ["M9", 364.660, 108.000],
    ["M9", 364.660, 142.000],
    ["M9", 364.660, 146.000],
    ["M9", 364.660, 150.000],
    ["M9", 364.660, 154.000],
    ["M9", 364.660, 158.000]
]
# End of the power sources

# Release 1.1's final layout, which the metal-only ECO starts from: every cell and filler stays where it was, the
# clock network keeps its cells and wires, and M5 to M9 and the vias that reach them are unchanged, since the
# ECO's route stops at M4
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: at most the nets whose pins the change touched, the ECO's list of changed nets (29: 9 new nets,
# 13 that gained pins and 7 that lost them)
[[goal]]
figure = "nets_rerouted"
max = 29
