# dtc sign-off configuration
include = "signoff/dtc.limits.toml"
design = "design.json"

[files]
synth = "build/dtc/synth.v"
def = "build/dtc/6_final.def"
gds = "build/dtc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_shift.sdc"]

[[macro]]
name = "dtc_slice"
lef = "build/dtc_slice/dtc_slice.lef"
gds = "build/dtc_slice/6_final.gds"
lib = { slow = "build/dtc_slice/dtc_slice_SS.lib", typical = "build/dtc_slice/dtc_slice_TT.lib", fast = "build/dtc_slice/dtc_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched, through the slices, after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch"

# Power from the steady window of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
