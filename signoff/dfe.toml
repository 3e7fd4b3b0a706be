include = "signoff/dfe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dfe.v"
def = "build/pd/6_final.def"
gds = "build/pd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dfe_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# the SoC releases the fabric reset on hclk, so it takes the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
