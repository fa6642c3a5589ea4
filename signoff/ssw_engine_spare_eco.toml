include = ["signoff/ssw_engine_spare_eco.limits.toml", "signoff/ssw_engine_spare.power.toml"]
name = "ssw_engine_spare_eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/ssw_engine.v"
def = "build/spare/eco/final.def"
gds = "build/spare/eco/ssw_engine_eco.gds"

[frozen]
start = "build/spare/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
# the spare flops that the mapping makes the skew register (spare_map.json's
# flop_joins): they become sinks of existing clock leaves. The list follows
# the mapping; sign-off's frozen check fails where the two differ.
except = ["spare_room_head_skew_flop_0", "spare_room_head_skew_flop_1", "spare_room_head_skew_flop_10",
          "spare_room_head_skew_flop_2", "spare_room_head_skew_flop_3", "spare_room_head_skew_flop_4",
          "spare_room_head_skew_flop_6", "spare_room_head_skew_flop_7"]
reason = "A metal-only change on the spare base: every cell, master, place and fill stays, the supply grid's TopMetal1 and TopVia1 stay, and the pins, outline and clock tree stay. The spare flops that become the skew register are new sinks on existing clock leaves."

# the change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the directed cases of the prefetch clash, the dropped FLAGS word and the
# stop of run after a map read
[[extra_bench]]
top = "faults_tb"
files = ["tests/faults_tb.sv"]
plusargs = ["+test=prefetch_a", "+test=prefetch_b", "+test=flags_drop", "+test=restart"]


[[mode]]
name = "func"
sdc = ["constraints/ssw_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssw_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssw_engine.sdc"]

# budgets of the ports that the specification's limits leave out: scan and
# memory-test pins, and every port in the two test modes
[[timing.port]]
name = "bist_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "act_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "wr_*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pes_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_core_n"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["u_*.g_macro.u_macro/A_DOUT*"]
reason = "the SRAM views state the read-data load limit as 6.4e-14 pF, the datasheet's 64 fF written in farads; the SDC holds these pins to 64 fF"

# outline set at RTL freeze from the first full pass: 52% of the core for
# cells and macros, about 1.5 times as wide as tall, wide enough for the rows
[[goal]]
figure = "utilisation_pct"
min = 51.0
max = 53.0

[[goal]]
figure = "die_width_um"
min = 1880.0

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.4
max = 1.6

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
