include = "signoff/ssw_engine_eco.limits.toml"
name = "ssw_engine_eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/ssw_engine.v"
def = "build/eco/final.def"
gds = "build/eco/ssw_engine_eco.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_scheduler.skew*"]
reason = "The base revision's floorplan, macros, pins and clock tree are frozen for the head-skew change. The eight skew flops are new sinks on existing clock leaves."

[[mode]]
name = "func"
sdc = ["constraints/ssw_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ssw_engine.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/ssw_engine.sdc"]
vars = { MODE = "capture" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer so that the tester drives the flops' resets directly"
