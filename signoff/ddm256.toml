# Sign-off configuration of the level ddm256, the 256-point derivative of ddm; the limits come
# from the specification
include = "signoff/ddm256.limits.toml"
design = "build/ddm256/design.json"
patience = 4

[files]
synth = "build/ddm256/flow/1_synth.v"
odb = "build/ddm256/flow/6_final.odb"
gds = "build/ddm256/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ddm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddm_shift.sdc"]

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the chip, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, so the tester drives the reset directly"

# coverage
[[coverage.exclude]]
module = "ddm_map"
text = ["total_a[32] ? '1", "total_b[32] ? '1"]
reason = "a map entry saturates only after at least 33 dumps of full-scale coherent sums at N = 256, about 8,400 windows or 11.4 million cycles at 256 points, far beyond a bench run"

[[coverage.exclude]]
module = "ddm_reset_sync"
text = ["test_mode ? rst_n"]
reason = "test_mode is high only in scan test; in functional use, which the bench drives, it is held at 0"
