include = "signoff/organza_icr.limits.toml"
design = "design.json"

# Functional power over the sustained workload, from the first complete frame
# to the last result word
[power]
workload = "+case=workload +duty=80 +nostall"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

# Scan ports stand in the RTL with their outputs tied low until the chains are stitched
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# Kit SRAMs, simulated from the kit's models
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Timing modes, each read in its own session
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Flow results
[files]
synth = "build/organza_icr/synth/organza_icr.v"
def = "build/organza_icr/final.def"
gds = "build/organza_icr/final.gds"
