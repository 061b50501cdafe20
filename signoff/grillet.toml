include = "signoff/grillet.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/grillet/synth/grillet.v"
def = "build/grillet/pnr/final.def"
gds = "build/grillet/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/grillet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grillet.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clocks, resets, test inputs, and the stream ports in the mode that has no budget of its own
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10
