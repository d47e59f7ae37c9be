# ORGANZA-ICR sign-off settings shared by the configurations

include = "signoff/organza_icr.limits.toml"
design = "design.json"

# The test clocks run at one period with their rising edges 5 ns apart
related_clocks = [["test_clk0", "test_clk1", "test_clk2", "test_clk3"]]

# Scan ports stand in the RTL with their outputs tied low until the chains are stitched
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# Lockup latches that the layout puts between scan groups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain's bit for the next scan group's later test clock edge"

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

# Flow results. The density test points final_gds at a copy with one
# layer's fill removed (-D final_gds=...).
[vars]
final_gds = "build/organza_icr/final.gds"

[files]
synth = "build/organza_icr/synth/organza_icr.v"
def = "build/organza_icr/layout/final.def"
gds = "$final_gds"

# Crossings between the sample and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_input.fifo.write_gray", "u_input.fifo.read_gray"]
reason = "Gray pointers of the crossing FIFO, of which one bit changes at each write or read"

[[crossing]]
scheme = "qualified"
from = ["u_input.fifo.gen_entry*"]
reason = "FIFO words, which have no reset, which the core side reads only after the synchronized write pointer has passed them, and which are written again only after the synchronized read pointer has freed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.sample_running", "u_input.core_flushed"]
reason = "restart handshake flags, each held until the other side answers through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_input.core_reset_sync.*"]
reason = "the core reset pin, which the sample side sees before it consents to the core reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n", "u_input.core_hold"]
reason = "asynchronous resets, released through the reset synchronizers, and core_hold, the sample side's consent to the core reset. A core reset is applied only after that consent, while tready is low and sample_running is cleared, so the sample side ignores the cleared read pointer, and the cleared core_flushed is the handshake's starting state. A sample reset clears the write pointer and sample_running together, and the core side compares the pointer one edge after its synchronizer, so the flag stops the reads before the cleared pointer arrives. The FIFO words have no reset, so a word that the core side still loads after a sample reset holds the beat written into it"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["core_rst_n", "sample_rst_n"]
reason = "the test modes bypass the reset synchronizers, and the tester drives both resets directly"
