include = "signoff/ddma_sep.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ddma_sep.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ddma_sep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddma_sep_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ddma_sep_bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"
