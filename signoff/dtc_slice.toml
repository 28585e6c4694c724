# dtc_slice sign-off configuration
include = "signoff/dtc_slice.limits.toml"
design = "designs/dtc_slice.json"

[files]
synth = "build/dtc_slice/synth.v"
def = "build/dtc_slice/6_final.def"
gds = "build/dtc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_slice_shift.sdc"]

# Port budgets of the slice: 30% of the period outside each way, so that the
# slice keeps 70% from pin to register; drivers and loads as at the top
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch"

# Power from the steady window of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
