# Sign-off configuration of the level ddm after the metal-only change of release 1.2
include = "signoff/ddm.limits.toml"
name = "ddm_eco1"
design = "build/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# The change is in the metal layers only. Metal5 and Via4 are not held: two nets of release
# 1.1 that the change must touch (the shadow load enable and a free clock leaf) carried
# Metal5, and the router cannot be kept off it (see the ECO script).
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
  "spare_15_flop_11", "spare_21_flop_11", "spare_25_flop_11", "spare_26_flop_11", "spare_27_flop_11", "spare_29_flop_11",
  "u_sequencer.settings_written$_DFF_PN0_", "u_sequencer.block_mixed$_DFF_PN0_", "u_sequencer.finished_mixed$_DFFE_PN0P_",
  "u_sequencer.pass_header_settings[3]$_DFF_PN0_", "u_map.pending_settings[3]$_DFF_P_", "u_map.active_settings[3]$_DFF_P_",
  "eco1_pending_mixed_clock",
]
reason = "the six spare flops that the change uses leave the clock tree under their spare names and join it under the names of their registers, and the spare buffer eco1_pending_mixed_clock clocks the far one from its leaf"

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
reason = "a map entry saturates only after at least 33 dumps of full-scale coherent sums at N = 256, about 8,400 windows or 5.7 million cycles, far beyond a bench run"

[[coverage.exclude]]
module = "ddm_reset_sync"
text = ["test_mode ? rst_n"]
reason = "test_mode is high only in scan test; in functional use, which the bench drives, it is held at 0"
