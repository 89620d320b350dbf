include = "signoff/oatmeal_vqa.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco2/synth/oatmeal_vqa.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oatmeal_vqa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oatmeal_vqa.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/model/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into 16 chains after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["score_tdata[58]", "score_tdata[59]", "score_tdata[60]", "score_tdata[61]", "score_tdata[62]", "score_tdata[63]"]
reason = "bits 63 to 58 of the score word are reserved and always 0 by the score word format, so they have no register"

# bumps 50 um apart for each rail, checkered between the rails, each on the nearest m9 strap of its net
[power]
mode = "func"
sources.VDD = [["M9", 12.16, 25], ["M9", 12.16, 75], ["M9", 12.16, 125], ["M9", 12.16, 175], ["M9", 60.16, 25], ["M9", 60.16, 75], ["M9", 60.16, 125], ["M9", 60.16, 175], ["M9", 108.16, 25], ["M9", 108.16, 75], ["M9", 108.16, 125], ["M9", 108.16, 175], ["M9", 162.16, 25], ["M9", 162.16, 75], ["M9", 210.16, 25], ["M9", 210.16, 75]]
sources.VSS = [["M9", 33.16, 50], ["M9", 33.16, 100], ["M9", 33.16, 150], ["M9", 33.16, 200], ["M9", 87.16, 50], ["M9", 87.16, 100], ["M9", 87.16, 150], ["M9", 87.16, 200], ["M9", 135.16, 50], ["M9", 135.16, 100], ["M9", 183.16, 50], ["M9", 183.16, 100], ["M9", 231.16, 50], ["M9", 231.16, 100]]

# the APB bridge is the only crossing between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.request"]
reason = "four-phase handshake levels of the APB bridge, each into a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_address"]
reason = "request fields held while the request level is high and captured in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_error", "u_apb.answer_data"]
reason = "answer held while the acknowledge level is high and taken in pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage"]
reason = "APB reset port into its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "core reset port into its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_reset", "reset_apb"]
reason = "each domain's reset is synchronized into the other domain to clear the other half of the bridge"

# the ECO starts from release 1.3's routed database and changes it in metal alone: spare cells are connected with
# new wires and vias on M5 and below, and no cell is added, removed or moved. logic and netlist are left out
# because spare cells are rewired into the function; V5 and every layer above keep their shapes. The one entry
# under except is the sink that the first record run (r11) reported
[frozen]
start = "build/oatmeal_vqa/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare12_flop_0"]
reason = "spare12_flop_0 holds CONTROL.WEIGHTED_ONLY; its clock pin moves in metal from a processing element's clock gate, whose enable covers no CONTROL write and no reset cycle, onto the ungated leaf of clkbuf_leaf_89_clk, so that it loads on every CONTROL write and in reset"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_patch_cycles"
min = 5177
max = 5177

# the zero-weight run with WEIGHTED_ONLY clear keeps release 1.3's count
[[goal]]
figure = "bench_zero_weight_patch_cycles"
min = 5450
max = 5450

# the zero-weight run with WEIGHTED_ONLY set: the bench holds each window's time to the model's, 23 + m cycles
# shorter than with the bit clear, so the count is the model's
[[goal]]
figure = "bench_zero_weight_only_patch_cycles"
min = 5299
max = 5299

# logic and clock power on the workload at TT within 1% of release 1.3's 16.48 mW (run r9)
[[goal]]
figure = "logic_clock_power_mw"
value = "power_mw - macro_power_mw"
min = 16.32
max = 16.64
