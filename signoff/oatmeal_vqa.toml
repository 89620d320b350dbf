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

# bumps 50 um apart for each rail, checkered between the rails, each on the nearest m9 strap of its net
[power]
mode = "func"
sources.VDD = [["M9", 12.16, 25], ["M9", 12.16, 75], ["M9", 12.16, 125], ["M9", 12.16, 175], ["M9", 60.16, 25], ["M9", 60.16, 75], ["M9", 60.16, 125], ["M9", 60.16, 175], ["M9", 108.16, 25], ["M9", 108.16, 75], ["M9", 108.16, 125], ["M9", 108.16, 175], ["M9", 162.16, 25], ["M9", 162.16, 75], ["M9", 210.16, 25], ["M9", 210.16, 75]]
sources.VSS = [["M9", 33.16, 50], ["M9", 33.16, 100], ["M9", 33.16, 150], ["M9", 33.16, 200], ["M9", 87.16, 50], ["M9", 87.16, 100], ["M9", 87.16, 150], ["M9", 87.16, 200], ["M9", 135.16, 50], ["M9", 135.16, 100], ["M9", 183.16, 50], ["M9", 183.16, 100], ["M9", 231.16, 50], ["M9", 231.16, 100]]
