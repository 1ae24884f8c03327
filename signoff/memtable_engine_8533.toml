include = "signoff/memtable_engine_8533.limits.toml"
design = "design.json"

# The flow's build folder and the layout to judge; the flow's ECO stage names the filled layout before the ECO
[vars]
build = "build/flow"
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
input_ns = [0.0, 0.375]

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
build = "tclsh tests/cases/scan_chain_broken.tcl"
needs = ["build/flow/views/memtable_engine.v", "build/flow/scan_chains.txt"]
command = "make scan-shift"
says = "9 passed, 1 failed"

# The reset checks bound into the RTL must see the APB bridge leave reset before the registers behind it
[[fault]]
patch = "tests/cases/bridge_reset_early.patch"
command = "make reset-checks"
says = "RESET CHECK FAIL"

# The bench must see NEARLY_FULL rise at the wrong count
[[fault]]
patch = "tests/cases/nearly_full_threshold.patch"
fails = "bench"

# The pin check must see a pin that moved from where release 1.2 has it
[[fault]]
name = "pin_moved"
build = "python3 tests/cases/pin_moved.py build/flow/views/memtable_engine.lef build/flow/views/memtable_engine.lef"
needs = ["build/flow/views/memtable_engine.lef"]
command = "scripts/check_pins signoff/pins_release_1_2.txt build/flow/views/memtable_engine.lef"
says = "PIN CHECK FAIL"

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
