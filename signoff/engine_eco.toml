include = "signoff/engine.limits.toml"
name = "engine_eco"
design = "designs/engine_eco.json"

# Each gate-level run of the final netlist places it in all eight engines of the cluster
# bench. Timed in the ECO'd engine's sign-off with the cluster's running beside it (run
# gatesim-patience), the 48 runs of the final netlist took 208 to 2,184 s, and the four of
# the eight-iteration random test (489 us of bench time) 1,726 to 2,184 s, beyond the
# command's 20-minute time-out for one run. Five times that time-out, 100 minutes, is 2.7
# times the slowest run.
patience = 5

[files]
synth = "build/engine-eco/synth.v"
def = "build/engine-eco/6_1_final.def"
gds = "build/engine-eco/6_1_final.gds"

[timing]
max_slew_ns = 0.32

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Every engine port is registered beside its pin, and half the period is left to the
# top on each side of the boundary.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# test_mode holds the top's reset synchronizers under scan. The engine has none, since its
# reset arrives synchronized from the top, but keeps the pin so that every engine port of
# the interface is on its north edge.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no reset synchronizer for test_mode to hold, and the pin stays in its interface"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains stitched by the layout flow, and scan_en reaches the test enable of every clock gate that synthesis inferred"

# The engine's power is that of u_engine0 in the cluster bench, over the solve of the
# workload run.
[power]
mode = "func"
workload = "test=workload"
from_ns = "solve_start_ns"
to_ns = "solve_end_ns"

# The ECO starts from the signed-off layout. Its outline, pins and macros stay, and so
# does every standard cell that the change does not touch. The cells listed are those of
# the old cones that no longer drive anything once the new cones are in, and are swept.
[frozen]
start = "build/engine/6_1_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
    "_49101_", "_49171_", "_49176_", "_49181_", "_49186_", "_49191_", "_49196_", "_49201_",
    "_49206_", "_49212_", "_49217_", "_49222_", "_49227_", "_49234_", "_49238_", "_49245_",
    "_49249_", "_49250_", "_49395_", "_49400_", "_49405_", "_49410_", "_49415_", "_49420_",
    "_49425_", "_49430_", "_49436_", "_49441_", "_49446_", "_49451_", "_49455_", "_49459_",
    "_49463_", "_49468_", "_49575_", "_49580_", "_49585_", "_49595_", "_49616_", "_49629_",
    "_49775_", "_49790_", "_49795_", "_49806_", "_49816_", "_49821_", "_49825_", "_49877_",
    "_49879_", "_49880_", "_49884_", "hold11811", "hold12936", "rebuffer3040", "rebuffer3052",
    "rebuffer3124", "rebuffer3132", "rebuffer8896", "rebuffer8937", "rebuffer8951", "remap8278",
    "remap8279"
]
reason = "dead gates of the rescaling unit's old cones, removed by the ECO's netlist step"

# Instances added, removed and resized, as a share of the 44,649 placed cells of the
# signed-off engine (run signoff-engine-pass), under 8%.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / 44649.0"
max = 8.0
