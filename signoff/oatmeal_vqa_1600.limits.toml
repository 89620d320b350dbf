kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each sram at 3 mw while accessed every cycle at 1.485 ghz, scaled to 1.6 ghz
[power]
macro_mw.fakeram_256x128 = 3.24
macro_mw.fakeram_256x64 = 3.24
macro_mw.fakeram7_128x64 = 3.24

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "patch_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "score_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_columns"
min = 3
max = 10

[[goal]]
figure = "patch_cycles_times_columns"
value = "bench_patch_cycles * bench_columns"
max = 65536

# bounding box of the l-shaped die, 246.240 x 209.520 um, fixed at rtl freeze
[[goal]]
figure = "die_area_um2"
min = 51592.0
max = 51592.4
