include = "signoff/modena_rm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/modena_rm.v"
def = "build/final/modena_rm.def"
gds = "build/final/modena_rm.gds"

# the layout is built on the PDK's own technology LEF, whose via rules the flow platform renames
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains, timed on each chain's clock in both modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.6]

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = "rxa_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rxb_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "time_us*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the ten chains are stitched by location after global placement"
