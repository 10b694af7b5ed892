include = "signoff/phyllite_lru_peek.limits.toml"
design = "build/eco/peek/design.json"

# Release 1.5's base layers with opcode 3 as peek, changed in metal alone
[vars]
def = "build/flow/results/asap7/phyllite_lru/peek/6_final.def"

[files]
synth = "build/eco/peek/synth/phyllite_lru.v"
def = "$def"
gds = "build/flow/results/asap7/phyllite_lru/peek/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Seven-layer stack: the kit's technology LEF without M8, M9 and their vias
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# The capture mode's clock
# The specification names only func and shift. Capture is the step between
# two shifts at the same test clock, so it takes the shift clock's limits.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets that the specification leaves open
# In shift and capture the functional ports keep their functional budgets, on
# the test clock, and in capture the scan ports, scan_en among them, keep the
# budget that they have in shift. In func the scan ports keep the share of the
# period that they have in shift. Clocks and resets have the same driver as
# the other inputs.
[[timing.port]]
name = "req_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rsp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "evict_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.5]
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between the core and ring clock trees, added with the chains after global placement; they hold the shifted bit through the high phase of the launching clock and feed only scan inputs"

# Seed and shard enables, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request*"]
modes = ["func"]
reason = "four-phase request of the configuration transfer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold*"]
modes = ["func"]
reason = "held while the request is up; captured when the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge*"]
modes = ["func"]
reason = "four-phase acknowledge of the configuration transfer"

# Counter snapshot, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_counter_cdc.request*"]
modes = ["func"]
reason = "four-phase request of the counter snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_counter_cdc.hold*"]
modes = ["func"]
reason = "held while the request is up; captured when the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_counter_cdc.acknowledge*"]
modes = ["func"]
reason = "four-phase acknowledge of the counter snapshot"

# Core status to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core_start.run*"]
modes = ["func"]
reason = "running bit of the STATUS register"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, sampled by two flops for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "asynchronous resets, held inactive through a scan test and bounded in capture mode as in the other modes; scan_en is free in this mode, so the crossing search reaches them here too"

# Release 1.5's base layers, changed in metal and vias alone
# The change starts from release 1.5's routed database of the same build. Its
# cells, their places, the ports, the pin shapes and their order, the outline
# and the clock tree stay as they are, because the base masks and the top
# level's view of the block are fixed. M1 stays because the cells' pins and
# rails lie on it. V5, M6, V6 and M7 stay because they carry the grid's upper
# straps and the wiring that the top level's connections meet; the changed
# nets route on M2 to M5 with V1 to V4.
[frozen]
start = "build/flow/results/asap7/phyllite_lru/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V5", "M6", "V6", "M7"]
reason = "metal-only change on release 1.5's base layers: cells, places, ports, pins, outline and clock tree fixed; M1 carries the cells' pins and rails, V5 to M7 the grid's upper straps and the top level's wiring; the change uses V1 to V4 and M2 to M5"

# Nets rerouted by the change: the change script's list (rerouted.txt)
[[goal]]
figure = "nets_rerouted"
min = 114
max = 114

# One hit gate undone in the changed netlist
# Each copy takes one shard's peek term off one hit select, so a peek hit
# there touches the recency row again.
[[fault]]
name = "shard0_hit0_gate_undone"
build = "python3 eco/peek/undo_gate.py build/flow/results/asap7/phyllite_lru/peek/6_final.def build/eco/peek/change/pins.tsv peek_s0_hit0_select"
fails = "equiv"

[[fault]]
name = "shard0_hit0_gate_undone_in_simulation"
build = "python3 eco/peek/undo_gate.py build/flow/results/asap7/phyllite_lru/peek/6_final.def build/eco/peek/change/pins.tsv peek_s0_hit0_select"
fails = "gatesim:final/test=directed"

[[fault]]
name = "shard3_hit1_gate_undone"
build = "python3 eco/peek/undo_gate.py build/flow/results/asap7/phyllite_lru/peek/6_final.def build/eco/peek/change/pins.tsv peek_s3_hit1_select"
fails = "equiv"

[[fault]]
name = "shard3_hit1_gate_undone_in_simulation"
build = "python3 eco/peek/undo_gate.py build/flow/results/asap7/phyllite_lru/peek/6_final.def build/eco/peek/change/pins.tsv peek_s3_hit1_select"
fails = "gatesim:final/test=directed"
