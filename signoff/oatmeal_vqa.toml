include = "signoff/oatmeal_vqa.limits.toml"
design = "design.json"

[files]
synth = "build/oatmeal_vqa/synth/oatmeal_vqa.v"
def = "build/oatmeal_vqa/6_final.def"
gds = "build/oatmeal_vqa/6_final.gds"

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

# the zero-weight run's own cycles per patch, within the throughput target (specification, section Output pool)
[[goal]]
figure = "zero_weight_cycles_times_columns"
value = "bench_zero_weight_patch_cycles * bench_columns"
max = 65536

# logic and clock power on the workload at TT, spare cells included
[[goal]]
figure = "logic_clock_power_mw"
value = "power_mw - macro_power_mw"
max = 17.2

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

# release 1.4's cycle counts, which the 1.6 GHz grade keeps cycle for cycle: the workload, the zero-weight run with
# WEIGHTED_ONLY clear, and the same run with it set, where each window's time is the model's, 23 + m cycles shorter
[[goal]]
figure = "bench_patch_cycles"
min = 5177
max = 5177

[[goal]]
figure = "bench_zero_weight_patch_cycles"
min = 5450
max = 5450

[[goal]]
figure = "bench_zero_weight_only_patch_cycles"
min = 5299
max = 5299

# clock network power on the workload at TT (release 1.1's target at 1.485 GHz)
[[goal]]
figure = "clock_power_mw"
max = 5.6
