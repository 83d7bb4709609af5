include = "signoff/engine.limits.toml"
design = "designs/engine.json"

# Each gate-level run of the final netlist places it in all eight engines of the cluster
# bench. In the engine's sign-off (run eref-signoff-engine, with CI and a timing run beside it
# for its first half hour), the 48 runs of the final netlist took 312 to 2,240 s, the slowest the four
# of random seed 2 with 2 and 7 iterations (785 us of bench time, 1,643 to 2,240 s), beyond
# the command's 20-minute time-out for one run. Five times that time-out, 100 minutes, is 2.7
# times the slowest run.
patience = 5

[files]
synth = "build/engine/synth.v"
def = "build/engine/6_1_final.def"
gds = "build/engine/6_1_final.gds"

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

