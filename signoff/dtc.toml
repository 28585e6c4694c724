# dtc sign-off configuration
include = "signoff/dtc.limits.toml"
design = "design.json"

# The top's build folder; -D top_build=FOLDER judges another
[vars]
top_build = "build/dtc"

[files]
synth = "$top_build/synth.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_shift.sdc"]

[[macro]]
name = "dtc_slice"
lef = "build/dtc_slice/views/dtc_slice.lef"
gds = "build/dtc_slice/6_final.gds"
lib = { slow = "build/dtc_slice/views/dtc_slice_SS.lib", typical = "build/dtc_slice/views/dtc_slice_TT.lib", fast = "build/dtc_slice/views/dtc_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# APB to core registers: a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.core_acknowledge", "u_regs.core_blocked"]
reason = "the request, its acknowledge and the core's blocked flag each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_write_data"]
reason = "held while the request is high; the core acts on them only on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held while the acknowledge is high; the APB side loads them only once the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, "g_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched, through the slices, after global placement; the stitch rewires the slices' scan inputs, which carry no function while scan_en is 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch"

# Power from the steady window of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Flip-chip bumps at 50 um for each rail, with VSS half a pitch off VDD in
# both directions. Each 16 um pad lands on one M9 strap of its rail, and the
# points along the strap under it feed that rail.
# Bump feed points, written by flow/top_power_sources.py
sources.VDD = [["M9", 33.140, 26.780], ["M9", 33.140, 28.780], ["M9", 33.140, 30.780], ["M9", 33.140, 32.780], ["M9", 33.140, 34.780], ["M9", 33.140, 36.780], ["M9", 33.140, 38.780], ["M9", 33.140, 40.780], ["M9", 33.140, 42.780], ["M9", 33.140, 76.780], ["M9", 33.140, 78.780], ["M9", 33.140, 80.780], ["M9", 33.140, 82.780], ["M9", 33.140, 84.780], ["M9", 33.140, 86.780], ["M9", 33.140, 88.780], ["M9", 33.140, 90.780], ["M9", 33.140, 92.780], ["M9", 33.140, 126.780], ["M9", 33.140, 128.780], ["M9", 33.140, 130.780], ["M9", 33.140, 132.780], ["M9", 33.140, 134.780], ["M9", 33.140, 136.780], ["M9", 33.140, 138.780], ["M9", 33.140, 140.780], ["M9", 33.140, 142.780], ["M9", 33.140, 176.780], ["M9", 33.140, 178.780], ["M9", 33.140, 180.780], ["M9", 33.140, 182.780], ["M9", 33.140, 184.780], ["M9", 33.140, 186.780], ["M9", 33.140, 188.780], ["M9", 33.140, 190.780], ["M9", 33.140, 192.780], ["M9", 33.140, 226.780], ["M9", 33.140, 228.780], ["M9", 33.140, 230.780], ["M9", 33.140, 232.780], ["M9", 33.140, 234.780], ["M9", 33.140, 236.780], ["M9", 33.140, 238.780], ["M9", 33.140, 240.780], ["M9", 33.140, 242.780], ["M9", 33.140, 276.780], ["M9", 33.140, 278.780], ["M9", 33.140, 280.780], ["M9", 33.140, 282.780], ["M9", 33.140, 284.780], ["M9", 33.140, 286.780], ["M9", 33.140, 288.780], ["M9", 33.140, 290.780], ["M9", 33.140, 292.780], ["M9", 33.140, 326.780], ["M9", 33.140, 328.780], ["M9", 33.140, 330.780], ["M9", 33.140, 332.780], ["M9", 33.140, 334.780], ["M9", 33.140, 336.780], ["M9", 33.140, 338.780], ["M9", 33.140, 340.780], ["M9", 33.140, 342.780], ["M9", 33.140, 376.780], ["M9", 33.140, 378.780], ["M9", 33.140, 380.780], ["M9", 33.140, 382.780], ["M9", 33.140, 384.780], ["M9", 33.140, 386.780], ["M9", 33.140, 388.780], ["M9", 33.140, 390.780], ["M9", 33.140, 392.780], ["M9", 33.140, 426.780], ["M9", 33.140, 428.780], ["M9", 33.140, 430.780], ["M9", 33.140, 432.780], ["M9", 33.140, 434.780], ["M9", 33.140, 436.780], ["M9", 33.140, 438.780], ["M9", 33.140, 440.780], ["M9", 33.140, 442.780], ["M9", 33.140, 476.780], ["M9", 33.140, 478.780], ["M9", 33.140, 480.780], ["M9", 33.140, 482.780], ["M9", 33.140, 484.780], ["M9", 33.140, 486.780], ["M9", 33.140, 488.780], ["M9", 33.140, 490.780], ["M9", 33.140, 492.780], ["M9", 33.140, 526.780], ["M9", 33.140, 528.780], ["M9", 33.140, 530.780], ["M9", 33.140, 532.780], ["M9", 33.140, 534.780], ["M9", 33.140, 536.780], ["M9", 33.140, 538.780], ["M9", 33.140, 540.780], ["M9", 33.140, 542.780], ["M9", 33.140, 576.780], ["M9", 33.140, 578.780], ["M9", 33.140, 580.780], ["M9", 33.140, 582.780], ["M9", 33.140, 584.780], ["M9", 33.140, 586.780], ["M9", 33.140, 588.780], ["M9", 33.140, 590.780], ["M9", 33.140, 592.780], ["M9", 33.140, 626.780], ["M9", 33.140, 628.780], ["M9", 33.140, 630.780], ["M9", 33.140, 632.780], ["M9", 33.140, 634.780], ["M9", 33.140, 636.780], ["M9", 33.140, 638.780], ["M9", 33.140, 640.780], ["M9", 33.140, 642.780], ["M9", 33.140, 676.780], ["M9", 33.140, 678.780], ["M9", 33.140, 680.780], ["M9", 33.140, 682.780], ["M9", 33.140, 684.780], ["M9", 33.140, 686.780], ["M9", 33.140, 688.780], ["M9", 33.140, 690.780], ["M9", 33.140, 692.780], ["M9", 33.140, 726.780], ["M9", 33.140, 728.780], ["M9", 33.140, 730.780], ["M9", 33.140, 732.780], ["M9", 33.140, 734.780], ["M9", 33.140, 736.780], ["M9", 33.140, 738.780], ["M9", 33.140, 740.780], ["M9", 33.140, 742.780], ["M9", 33.140, 776.780], ["M9", 33.140, 778.780], ["M9", 33.140, 780.780], ["M9", 33.140, 782.780], ["M9", 33.140, 784.780], ["M9", 33.140, 786.780], ["M9", 33.140, 788.780], ["M9", 33.140, 790.780], ["M9", 33.140, 792.780], ["M9", 83.140, 26.780], ["M9", 83.140, 28.780], ["M9", 83.140, 30.780], ["M9", 83.140, 32.780], ["M9", 83.140, 34.780], ["M9", 83.140, 36.780], ["M9", 83.140, 38.780], ["M9", 83.140, 40.780], ["M9", 83.140, 42.780], ["M9", 83.140, 76.780], ["M9", 83.140, 78.780], ["M9", 83.140, 80.780], ["M9", 83.140, 82.780], ["M9", 83.140, 84.780], ["M9", 83.140, 86.780], ["M9", 83.140, 88.780], ["M9", 83.140, 90.780], ["M9", 83.140, 92.780], ["M9", 83.140, 126.780], ["M9", 83.140, 128.780], ["M9", 83.140, 130.780], ["M9", 83.140, 132.780], ["M9", 83.140, 134.780], ["M9", 83.140, 136.780], ["M9", 83.140, 138.780], ["M9", 83.140, 140.780], ["M9", 83.140, 142.780], ["M9", 83.140, 176.780], ["M9", 83.140, 178.780], ["M9", 83.140, 180.780], ["M9", 83.140, 182.780], ["M9", 83.140, 184.780], ["M9", 83.140, 186.780], ["M9", 83.140, 188.780], ["M9", 83.140, 190.780], ["M9", 83.140, 192.780], ["M9", 83.140, 226.780], ["M9", 83.140, 228.780], ["M9", 83.140, 230.780], ["M9", 83.140, 232.780], ["M9", 83.140, 234.780], ["M9", 83.140, 236.780], ["M9", 83.140, 238.780], ["M9", 83.140, 240.780], ["M9", 83.140, 242.780], ["M9", 83.140, 276.780], ["M9", 83.140, 278.780], ["M9", 83.140, 280.780], ["M9", 83.140, 282.780], ["M9", 83.140, 284.780], ["M9", 83.140, 286.780], ["M9", 83.140, 288.780], ["M9", 83.140, 290.780], ["M9", 83.140, 292.780], ["M9", 83.140, 326.780], ["M9", 83.140, 328.780], ["M9", 83.140, 330.780], ["M9", 83.140, 332.780], ["M9", 83.140, 334.780], ["M9", 83.140, 336.780], ["M9", 83.140, 338.780], ["M9", 83.140, 340.780], ["M9", 83.140, 342.780], ["M9", 83.140, 376.780], ["M9", 83.140, 378.780], ["M9", 83.140, 380.780], ["M9", 83.140, 382.780], ["M9", 83.140, 384.780], ["M9", 83.140, 386.780], ["M9", 83.140, 388.780], ["M9", 83.140, 390.780], ["M9", 83.140, 392.780], ["M9", 83.140, 426.780], ["M9", 83.140, 428.780], ["M9", 83.140, 430.780], ["M9", 83.140, 432.780], ["M9", 83.140, 434.780], ["M9", 83.140, 436.780], ["M9", 83.140, 438.780], ["M9", 83.140, 440.780], ["M9", 83.140, 442.780], ["M9", 83.140, 476.780], ["M9", 83.140, 478.780], ["M9", 83.140, 480.780], ["M9", 83.140, 482.780], ["M9", 83.140, 484.780], ["M9", 83.140, 486.780], ["M9", 83.140, 488.780], ["M9", 83.140, 490.780], ["M9", 83.140, 492.780], ["M9", 83.140, 526.780], ["M9", 83.140, 528.780], ["M9", 83.140, 530.780], ["M9", 83.140, 532.780], ["M9", 83.140, 534.780], ["M9", 83.140, 536.780], ["M9", 83.140, 538.780], ["M9", 83.140, 540.780], ["M9", 83.140, 542.780], ["M9", 83.140, 576.780], ["M9", 83.140, 578.780], ["M9", 83.140, 580.780], ["M9", 83.140, 582.780], ["M9", 83.140, 584.780], ["M9", 83.140, 586.780], ["M9", 83.140, 588.780], ["M9", 83.140, 590.780], ["M9", 83.140, 592.780], ["M9", 83.140, 626.780], ["M9", 83.140, 628.780], ["M9", 83.140, 630.780], ["M9", 83.140, 632.780], ["M9", 83.140, 634.780], ["M9", 83.140, 636.780], ["M9", 83.140, 638.780], ["M9", 83.140, 640.780], ["M9", 83.140, 642.780], ["M9", 83.140, 676.780], ["M9", 83.140, 678.780], ["M9", 83.140, 680.780], ["M9", 83.140, 682.780], ["M9", 83.140, 684.780], ["M9", 83.140, 686.780], ["M9", 83.140, 688.780], ["M9", 83.140, 690.780], ["M9", 83.140, 692.780], ["M9", 83.140, 726.780], ["M9", 83.140, 728.780], ["M9", 83.140, 730.780], ["M9", 83.140, 732.780], ["M9", 83.140, 734.780], ["M9", 83.140, 736.780], ["M9", 83.140, 738.780], ["M9", 83.140, 740.780], ["M9", 83.140, 742.780], ["M9", 83.140, 776.780], ["M9", 83.140, 778.780], ["M9", 83.140, 780.780], ["M9", 83.140, 782.780], ["M9", 83.140, 784.780], ["M9", 83.140, 786.780], ["M9", 83.140, 788.780], ["M9", 83.140, 790.780], ["M9", 83.140, 792.780], ["M9", 133.140, 26.780], ["M9", 133.140, 28.780], ["M9", 133.140, 30.780], ["M9", 133.140, 32.780], ["M9", 133.140, 34.780], ["M9", 133.140, 36.780], ["M9", 133.140, 38.780], ["M9", 133.140, 40.780], ["M9", 133.140, 42.780], ["M9", 133.140, 76.780], ["M9", 133.140, 78.780], ["M9", 133.140, 80.780], ["M9", 133.140, 82.780], ["M9", 133.140, 84.780], ["M9", 133.140, 86.780], ["M9", 133.140, 88.780], ["M9", 133.140, 90.780], ["M9", 133.140, 92.780], ["M9", 133.140, 126.780], ["M9", 133.140, 128.780], ["M9", 133.140, 130.780], ["M9", 133.140, 132.780], ["M9", 133.140, 134.780], ["M9", 133.140, 136.780], ["M9", 133.140, 138.780], ["M9", 133.140, 140.780], ["M9", 133.140, 142.780], ["M9", 133.140, 176.780], ["M9", 133.140, 178.780], ["M9", 133.140, 180.780], ["M9", 133.140, 182.780], ["M9", 133.140, 184.780], ["M9", 133.140, 186.780], ["M9", 133.140, 188.780], ["M9", 133.140, 190.780], ["M9", 133.140, 192.780], ["M9", 133.140, 226.780], ["M9", 133.140, 228.780], ["M9", 133.140, 230.780], ["M9", 133.140, 232.780], ["M9", 133.140, 234.780], ["M9", 133.140, 236.780], ["M9", 133.140, 238.780], ["M9", 133.140, 240.780], ["M9", 133.140, 242.780], ["M9", 133.140, 276.780], ["M9", 133.140, 278.780], ["M9", 133.140, 280.780], ["M9", 133.140, 282.780], ["M9", 133.140, 284.780], ["M9", 133.140, 286.780], ["M9", 133.140, 288.780], ["M9", 133.140, 290.780], ["M9", 133.140, 292.780], ["M9", 133.140, 326.780], ["M9", 133.140, 328.780], ["M9", 133.140, 330.780], ["M9", 133.140, 332.780], ["M9", 133.140, 334.780], ["M9", 133.140, 336.780], ["M9", 133.140, 338.780], ["M9", 133.140, 340.780], ["M9", 133.140, 342.780], ["M9", 133.140, 376.780], ["M9", 133.140, 378.780], ["M9", 133.140, 380.780], ["M9", 133.140, 382.780], ["M9", 133.140, 384.780], ["M9", 133.140, 386.780], ["M9", 133.140, 388.780], ["M9", 133.140, 390.780], ["M9", 133.140, 392.780], ["M9", 133.140, 426.780], ["M9", 133.140, 428.780], ["M9", 133.140, 430.780], ["M9", 133.140, 432.780], ["M9", 133.140, 434.780], ["M9", 133.140, 436.780], ["M9", 133.140, 438.780], ["M9", 133.140, 440.780], ["M9", 133.140, 442.780], ["M9", 133.140, 476.780], ["M9", 133.140, 478.780], ["M9", 133.140, 480.780], ["M9", 133.140, 482.780], ["M9", 133.140, 484.780], ["M9", 133.140, 486.780], ["M9", 133.140, 488.780], ["M9", 133.140, 490.780], ["M9", 133.140, 492.780], ["M9", 133.140, 526.780], ["M9", 133.140, 528.780], ["M9", 133.140, 530.780], ["M9", 133.140, 532.780], ["M9", 133.140, 534.780], ["M9", 133.140, 536.780], ["M9", 133.140, 538.780], ["M9", 133.140, 540.780], ["M9", 133.140, 542.780], ["M9", 133.140, 576.780], ["M9", 133.140, 578.780], ["M9", 133.140, 580.780], ["M9", 133.140, 582.780], ["M9", 133.140, 584.780], ["M9", 133.140, 586.780], ["M9", 133.140, 588.780], ["M9", 133.140, 590.780], ["M9", 133.140, 592.780], ["M9", 133.140, 626.780], ["M9", 133.140, 628.780], ["M9", 133.140, 630.780], ["M9", 133.140, 632.780], ["M9", 133.140, 634.780], ["M9", 133.140, 636.780], ["M9", 133.140, 638.780], ["M9", 133.140, 640.780], ["M9", 133.140, 642.780], ["M9", 133.140, 676.780], ["M9", 133.140, 678.780], ["M9", 133.140, 680.780], ["M9", 133.140, 682.780], ["M9", 133.140, 684.780], ["M9", 133.140, 686.780], ["M9", 133.140, 688.780], ["M9", 133.140, 690.780], ["M9", 133.140, 692.780], ["M9", 133.140, 726.780], ["M9", 133.140, 728.780], ["M9", 133.140, 730.780], ["M9", 133.140, 732.780], ["M9", 133.140, 734.780], ["M9", 133.140, 736.780], ["M9", 133.140, 738.780], ["M9", 133.140, 740.780], ["M9", 133.140, 742.780], ["M9", 133.140, 776.780], ["M9", 133.140, 778.780], ["M9", 133.140, 780.780], ["M9", 133.140, 782.780], ["M9", 133.140, 784.780], ["M9", 133.140, 786.780], ["M9", 133.140, 788.780], ["M9", 133.140, 790.780], ["M9", 133.140, 792.780], ["M9", 183.140, 26.780], ["M9", 183.140, 28.780], ["M9", 183.140, 30.780], ["M9", 183.140, 32.780], ["M9", 183.140, 34.780], ["M9", 183.140, 36.780], ["M9", 183.140, 38.780], ["M9", 183.140, 40.780], ["M9", 183.140, 42.780], ["M9", 183.140, 76.780], ["M9", 183.140, 78.780], ["M9", 183.140, 80.780], ["M9", 183.140, 82.780], ["M9", 183.140, 84.780], ["M9", 183.140, 86.780], ["M9", 183.140, 88.780], ["M9", 183.140, 90.780], ["M9", 183.140, 92.780], ["M9", 183.140, 126.780], ["M9", 183.140, 128.780], ["M9", 183.140, 130.780], ["M9", 183.140, 132.780], ["M9", 183.140, 134.780], ["M9", 183.140, 136.780], ["M9", 183.140, 138.780], ["M9", 183.140, 140.780], ["M9", 183.140, 142.780], ["M9", 183.140, 176.780], ["M9", 183.140, 178.780], ["M9", 183.140, 180.780], ["M9", 183.140, 182.780], ["M9", 183.140, 184.780], ["M9", 183.140, 186.780], ["M9", 183.140, 188.780], ["M9", 183.140, 190.780], ["M9", 183.140, 192.780], ["M9", 183.140, 226.780], ["M9", 183.140, 228.780], ["M9", 183.140, 230.780], ["M9", 183.140, 232.780], ["M9", 183.140, 234.780], ["M9", 183.140, 236.780], ["M9", 183.140, 238.780], ["M9", 183.140, 240.780], ["M9", 183.140, 242.780], ["M9", 183.140, 276.780], ["M9", 183.140, 278.780], ["M9", 183.140, 280.780], ["M9", 183.140, 282.780], ["M9", 183.140, 284.780], ["M9", 183.140, 286.780], ["M9", 183.140, 288.780], ["M9", 183.140, 290.780], ["M9", 183.140, 292.780], ["M9", 183.140, 326.780], ["M9", 183.140, 328.780], ["M9", 183.140, 330.780], ["M9", 183.140, 332.780], ["M9", 183.140, 334.780], ["M9", 183.140, 336.780], ["M9", 183.140, 338.780], ["M9", 183.140, 340.780], ["M9", 183.140, 342.780], ["M9", 183.140, 376.780], ["M9", 183.140, 378.780], ["M9", 183.140, 380.780], ["M9", 183.140, 382.780], ["M9", 183.140, 384.780], ["M9", 183.140, 386.780], ["M9", 183.140, 388.780], ["M9", 183.140, 390.780], ["M9", 183.140, 392.780], ["M9", 183.140, 426.780], ["M9", 183.140, 428.780], ["M9", 183.140, 430.780], ["M9", 183.140, 432.780], ["M9", 183.140, 434.780], ["M9", 183.140, 436.780], ["M9", 183.140, 438.780], ["M9", 183.140, 440.780], ["M9", 183.140, 442.780], ["M9", 183.140, 476.780], ["M9", 183.140, 478.780], ["M9", 183.140, 480.780], ["M9", 183.140, 482.780], ["M9", 183.140, 484.780], ["M9", 183.140, 486.780], ["M9", 183.140, 488.780], ["M9", 183.140, 490.780], ["M9", 183.140, 492.780], ["M9", 183.140, 526.780], ["M9", 183.140, 528.780], ["M9", 183.140, 530.780], ["M9", 183.140, 532.780], ["M9", 183.140, 534.780], ["M9", 183.140, 536.780], ["M9", 183.140, 538.780], ["M9", 183.140, 540.780], ["M9", 183.140, 542.780], ["M9", 183.140, 576.780], ["M9", 183.140, 578.780], ["M9", 183.140, 580.780], ["M9", 183.140, 582.780], ["M9", 183.140, 584.780], ["M9", 183.140, 586.780], ["M9", 183.140, 588.780], ["M9", 183.140, 590.780], ["M9", 183.140, 592.780], ["M9", 183.140, 626.780], ["M9", 183.140, 628.780], ["M9", 183.140, 630.780], ["M9", 183.140, 632.780], ["M9", 183.140, 634.780], ["M9", 183.140, 636.780], ["M9", 183.140, 638.780], ["M9", 183.140, 640.780], ["M9", 183.140, 642.780], ["M9", 183.140, 676.780], ["M9", 183.140, 678.780], ["M9", 183.140, 680.780], ["M9", 183.140, 682.780], ["M9", 183.140, 684.780], ["M9", 183.140, 686.780], ["M9", 183.140, 688.780], ["M9", 183.140, 690.780], ["M9", 183.140, 692.780], ["M9", 183.140, 726.780], ["M9", 183.140, 728.780], ["M9", 183.140, 730.780], ["M9", 183.140, 732.780], ["M9", 183.140, 734.780], ["M9", 183.140, 736.780], ["M9", 183.140, 738.780], ["M9", 183.140, 740.780], ["M9", 183.140, 742.780], ["M9", 183.140, 776.780], ["M9", 183.140, 778.780], ["M9", 183.140, 780.780], ["M9", 183.140, 782.780], ["M9", 183.140, 784.780], ["M9", 183.140, 786.780], ["M9", 183.140, 788.780], ["M9", 183.140, 790.780], ["M9", 183.140, 792.780], ["M9", 233.140, 26.780], ["M9", 233.140, 28.780], ["M9", 233.140, 30.780], ["M9", 233.140, 32.780], ["M9", 233.140, 34.780], ["M9", 233.140, 36.780], ["M9", 233.140, 38.780], ["M9", 233.140, 40.780], ["M9", 233.140, 42.780], ["M9", 233.140, 76.780], ["M9", 233.140, 78.780], ["M9", 233.140, 80.780], ["M9", 233.140, 82.780], ["M9", 233.140, 84.780], ["M9", 233.140, 86.780], ["M9", 233.140, 88.780], ["M9", 233.140, 90.780], ["M9", 233.140, 92.780], ["M9", 233.140, 126.780], ["M9", 233.140, 128.780], ["M9", 233.140, 130.780], ["M9", 233.140, 132.780], ["M9", 233.140, 134.780], ["M9", 233.140, 136.780], ["M9", 233.140, 138.780], ["M9", 233.140, 140.780], ["M9", 233.140, 142.780], ["M9", 233.140, 176.780], ["M9", 233.140, 178.780], ["M9", 233.140, 180.780], ["M9", 233.140, 182.780], ["M9", 233.140, 184.780], ["M9", 233.140, 186.780], ["M9", 233.140, 188.780], ["M9", 233.140, 190.780], ["M9", 233.140, 192.780], ["M9", 233.140, 226.780], ["M9", 233.140, 228.780], ["M9", 233.140, 230.780], ["M9", 233.140, 232.780], ["M9", 233.140, 234.780], ["M9", 233.140, 236.780], ["M9", 233.140, 238.780], ["M9", 233.140, 240.780], ["M9", 233.140, 242.780], ["M9", 233.140, 276.780], ["M9", 233.140, 278.780], ["M9", 233.140, 280.780], ["M9", 233.140, 282.780], ["M9", 233.140, 284.780], ["M9", 233.140, 286.780], ["M9", 233.140, 288.780], ["M9", 233.140, 290.780], ["M9", 233.140, 292.780], ["M9", 233.140, 326.780], ["M9", 233.140, 328.780], ["M9", 233.140, 330.780], ["M9", 233.140, 332.780], ["M9", 233.140, 334.780], ["M9", 233.140, 336.780], ["M9", 233.140, 338.780], ["M9", 233.140, 340.780], ["M9", 233.140, 342.780], ["M9", 233.140, 376.780], ["M9", 233.140, 378.780], ["M9", 233.140, 380.780], ["M9", 233.140, 382.780], ["M9", 233.140, 384.780], ["M9", 233.140, 386.780], ["M9", 233.140, 388.780], ["M9", 233.140, 390.780], ["M9", 233.140, 392.780], ["M9", 233.140, 426.780], ["M9", 233.140, 428.780], ["M9", 233.140, 430.780], ["M9", 233.140, 432.780], ["M9", 233.140, 434.780], ["M9", 233.140, 436.780], ["M9", 233.140, 438.780], ["M9", 233.140, 440.780], ["M9", 233.140, 442.780], ["M9", 233.140, 476.780], ["M9", 233.140, 478.780], ["M9", 233.140, 480.780], ["M9", 233.140, 482.780], ["M9", 233.140, 484.780], ["M9", 233.140, 486.780], ["M9", 233.140, 488.780], ["M9", 233.140, 490.780], ["M9", 233.140, 492.780], ["M9", 233.140, 526.780], ["M9", 233.140, 528.780], ["M9", 233.140, 530.780], ["M9", 233.140, 532.780], ["M9", 233.140, 534.780], ["M9", 233.140, 536.780], ["M9", 233.140, 538.780], ["M9", 233.140, 540.780], ["M9", 233.140, 542.780], ["M9", 233.140, 576.780], ["M9", 233.140, 578.780], ["M9", 233.140, 580.780], ["M9", 233.140, 582.780], ["M9", 233.140, 584.780], ["M9", 233.140, 586.780], ["M9", 233.140, 588.780], ["M9", 233.140, 590.780], ["M9", 233.140, 592.780], ["M9", 233.140, 626.780], ["M9", 233.140, 628.780], ["M9", 233.140, 630.780], ["M9", 233.140, 632.780], ["M9", 233.140, 634.780], ["M9", 233.140, 636.780], ["M9", 233.140, 638.780], ["M9", 233.140, 640.780], ["M9", 233.140, 642.780], ["M9", 233.140, 676.780], ["M9", 233.140, 678.780], ["M9", 233.140, 680.780], ["M9", 233.140, 682.780], ["M9", 233.140, 684.780], ["M9", 233.140, 686.780], ["M9", 233.140, 688.780], ["M9", 233.140, 690.780], ["M9", 233.140, 692.780], ["M9", 233.140, 726.780], ["M9", 233.140, 728.780], ["M9", 233.140, 730.780], ["M9", 233.140, 732.780], ["M9", 233.140, 734.780], ["M9", 233.140, 736.780], ["M9", 233.140, 738.780], ["M9", 233.140, 740.780], ["M9", 233.140, 742.780], ["M9", 233.140, 776.780], ["M9", 233.140, 778.780], ["M9", 233.140, 780.780], ["M9", 233.140, 782.780], ["M9", 233.140, 784.780], ["M9", 233.140, 786.780], ["M9", 233.140, 788.780], ["M9", 233.140, 790.780], ["M9", 233.140, 792.780], ["M9", 283.140, 26.780], ["M9", 283.140, 28.780], ["M9", 283.140, 30.780], ["M9", 283.140, 32.780], ["M9", 283.140, 34.780], ["M9", 283.140, 36.780], ["M9", 283.140, 38.780], ["M9", 283.140, 40.780], ["M9", 283.140, 42.780], ["M9", 283.140, 76.780], ["M9", 283.140, 78.780], ["M9", 283.140, 80.780], ["M9", 283.140, 82.780], ["M9", 283.140, 84.780], ["M9", 283.140, 86.780], ["M9", 283.140, 88.780], ["M9", 283.140, 90.780], ["M9", 283.140, 92.780], ["M9", 283.140, 126.780], ["M9", 283.140, 128.780], ["M9", 283.140, 130.780], ["M9", 283.140, 132.780], ["M9", 283.140, 134.780], ["M9", 283.140, 136.780], ["M9", 283.140, 138.780], ["M9", 283.140, 140.780], ["M9", 283.140, 142.780], ["M9", 283.140, 176.780], ["M9", 283.140, 178.780], ["M9", 283.140, 180.780], ["M9", 283.140, 182.780], ["M9", 283.140, 184.780], ["M9", 283.140, 186.780], ["M9", 283.140, 188.780], ["M9", 283.140, 190.780], ["M9", 283.140, 192.780], ["M9", 283.140, 226.780], ["M9", 283.140, 228.780], ["M9", 283.140, 230.780], ["M9", 283.140, 232.780], ["M9", 283.140, 234.780], ["M9", 283.140, 236.780], ["M9", 283.140, 238.780], ["M9", 283.140, 240.780], ["M9", 283.140, 242.780], ["M9", 283.140, 276.780], ["M9", 283.140, 278.780], ["M9", 283.140, 280.780], ["M9", 283.140, 282.780], ["M9", 283.140, 284.780], ["M9", 283.140, 286.780], ["M9", 283.140, 288.780], ["M9", 283.140, 290.780], ["M9", 283.140, 292.780], ["M9", 283.140, 326.780], ["M9", 283.140, 328.780], ["M9", 283.140, 330.780], ["M9", 283.140, 332.780], ["M9", 283.140, 334.780], ["M9", 283.140, 336.780], ["M9", 283.140, 338.780], ["M9", 283.140, 340.780], ["M9", 283.140, 342.780], ["M9", 283.140, 376.780], ["M9", 283.140, 378.780], ["M9", 283.140, 380.780], ["M9", 283.140, 382.780], ["M9", 283.140, 384.780], ["M9", 283.140, 386.780], ["M9", 283.140, 388.780], ["M9", 283.140, 390.780], ["M9", 283.140, 392.780], ["M9", 283.140, 426.780], ["M9", 283.140, 428.780], ["M9", 283.140, 430.780], ["M9", 283.140, 432.780], ["M9", 283.140, 434.780], ["M9", 283.140, 436.780], ["M9", 283.140, 438.780], ["M9", 283.140, 440.780], ["M9", 283.140, 442.780], ["M9", 283.140, 476.780], ["M9", 283.140, 478.780], ["M9", 283.140, 480.780], ["M9", 283.140, 482.780], ["M9", 283.140, 484.780], ["M9", 283.140, 486.780], ["M9", 283.140, 488.780], ["M9", 283.140, 490.780], ["M9", 283.140, 492.780], ["M9", 283.140, 526.780], ["M9", 283.140, 528.780], ["M9", 283.140, 530.780], ["M9", 283.140, 532.780], ["M9", 283.140, 534.780], ["M9", 283.140, 536.780], ["M9", 283.140, 538.780], ["M9", 283.140, 540.780], ["M9", 283.140, 542.780], ["M9", 283.140, 576.780], ["M9", 283.140, 578.780], ["M9", 283.140, 580.780], ["M9", 283.140, 582.780], ["M9", 283.140, 584.780], ["M9", 283.140, 586.780], ["M9", 283.140, 588.780], ["M9", 283.140, 590.780], ["M9", 283.140, 592.780], ["M9", 283.140, 626.780], ["M9", 283.140, 628.780], ["M9", 283.140, 630.780], ["M9", 283.140, 632.780], ["M9", 283.140, 634.780], ["M9", 283.140, 636.780], ["M9", 283.140, 638.780], ["M9", 283.140, 640.780], ["M9", 283.140, 642.780], ["M9", 283.140, 676.780], ["M9", 283.140, 678.780], ["M9", 283.140, 680.780], ["M9", 283.140, 682.780], ["M9", 283.140, 684.780], ["M9", 283.140, 686.780], ["M9", 283.140, 688.780], ["M9", 283.140, 690.780], ["M9", 283.140, 692.780], ["M9", 283.140, 726.780], ["M9", 283.140, 728.780], ["M9", 283.140, 730.780], ["M9", 283.140, 732.780], ["M9", 283.140, 734.780], ["M9", 283.140, 736.780], ["M9", 283.140, 738.780], ["M9", 283.140, 740.780], ["M9", 283.140, 742.780], ["M9", 283.140, 776.780], ["M9", 283.140, 778.780], ["M9", 283.140, 780.780], ["M9", 283.140, 782.780], ["M9", 283.140, 784.780], ["M9", 283.140, 786.780], ["M9", 283.140, 788.780], ["M9", 283.140, 790.780], ["M9", 283.140, 792.780]]
sources.VSS = [["M9", 55.540, 51.780], ["M9", 55.540, 53.780], ["M9", 55.540, 55.780], ["M9", 55.540, 57.780], ["M9", 55.540, 59.780], ["M9", 55.540, 61.780], ["M9", 55.540, 63.780], ["M9", 55.540, 65.780], ["M9", 55.540, 67.780], ["M9", 55.540, 101.780], ["M9", 55.540, 103.780], ["M9", 55.540, 105.780], ["M9", 55.540, 107.780], ["M9", 55.540, 109.780], ["M9", 55.540, 111.780], ["M9", 55.540, 113.780], ["M9", 55.540, 115.780], ["M9", 55.540, 117.780], ["M9", 55.540, 151.780], ["M9", 55.540, 153.780], ["M9", 55.540, 155.780], ["M9", 55.540, 157.780], ["M9", 55.540, 159.780], ["M9", 55.540, 161.780], ["M9", 55.540, 163.780], ["M9", 55.540, 165.780], ["M9", 55.540, 167.780], ["M9", 55.540, 201.780], ["M9", 55.540, 203.780], ["M9", 55.540, 205.780], ["M9", 55.540, 207.780], ["M9", 55.540, 209.780], ["M9", 55.540, 211.780], ["M9", 55.540, 213.780], ["M9", 55.540, 215.780], ["M9", 55.540, 217.780], ["M9", 55.540, 251.780], ["M9", 55.540, 253.780], ["M9", 55.540, 255.780], ["M9", 55.540, 257.780], ["M9", 55.540, 259.780], ["M9", 55.540, 261.780], ["M9", 55.540, 263.780], ["M9", 55.540, 265.780], ["M9", 55.540, 267.780], ["M9", 55.540, 301.780], ["M9", 55.540, 303.780], ["M9", 55.540, 305.780], ["M9", 55.540, 307.780], ["M9", 55.540, 309.780], ["M9", 55.540, 311.780], ["M9", 55.540, 313.780], ["M9", 55.540, 315.780], ["M9", 55.540, 317.780], ["M9", 55.540, 351.780], ["M9", 55.540, 353.780], ["M9", 55.540, 355.780], ["M9", 55.540, 357.780], ["M9", 55.540, 359.780], ["M9", 55.540, 361.780], ["M9", 55.540, 363.780], ["M9", 55.540, 365.780], ["M9", 55.540, 367.780], ["M9", 55.540, 401.780], ["M9", 55.540, 403.780], ["M9", 55.540, 405.780], ["M9", 55.540, 407.780], ["M9", 55.540, 409.780], ["M9", 55.540, 411.780], ["M9", 55.540, 413.780], ["M9", 55.540, 415.780], ["M9", 55.540, 417.780], ["M9", 55.540, 451.780], ["M9", 55.540, 453.780], ["M9", 55.540, 455.780], ["M9", 55.540, 457.780], ["M9", 55.540, 459.780], ["M9", 55.540, 461.780], ["M9", 55.540, 463.780], ["M9", 55.540, 465.780], ["M9", 55.540, 467.780], ["M9", 55.540, 501.780], ["M9", 55.540, 503.780], ["M9", 55.540, 505.780], ["M9", 55.540, 507.780], ["M9", 55.540, 509.780], ["M9", 55.540, 511.780], ["M9", 55.540, 513.780], ["M9", 55.540, 515.780], ["M9", 55.540, 517.780], ["M9", 55.540, 551.780], ["M9", 55.540, 553.780], ["M9", 55.540, 555.780], ["M9", 55.540, 557.780], ["M9", 55.540, 559.780], ["M9", 55.540, 561.780], ["M9", 55.540, 563.780], ["M9", 55.540, 565.780], ["M9", 55.540, 567.780], ["M9", 55.540, 601.780], ["M9", 55.540, 603.780], ["M9", 55.540, 605.780], ["M9", 55.540, 607.780], ["M9", 55.540, 609.780], ["M9", 55.540, 611.780], ["M9", 55.540, 613.780], ["M9", 55.540, 615.780], ["M9", 55.540, 617.780], ["M9", 55.540, 651.780], ["M9", 55.540, 653.780], ["M9", 55.540, 655.780], ["M9", 55.540, 657.780], ["M9", 55.540, 659.780], ["M9", 55.540, 661.780], ["M9", 55.540, 663.780], ["M9", 55.540, 665.780], ["M9", 55.540, 667.780], ["M9", 55.540, 701.780], ["M9", 55.540, 703.780], ["M9", 55.540, 705.780], ["M9", 55.540, 707.780], ["M9", 55.540, 709.780], ["M9", 55.540, 711.780], ["M9", 55.540, 713.780], ["M9", 55.540, 715.780], ["M9", 55.540, 717.780], ["M9", 55.540, 751.780], ["M9", 55.540, 753.780], ["M9", 55.540, 755.780], ["M9", 55.540, 757.780], ["M9", 55.540, 759.780], ["M9", 55.540, 761.780], ["M9", 55.540, 763.780], ["M9", 55.540, 765.780], ["M9", 55.540, 767.780], ["M9", 55.540, 801.780], ["M9", 55.540, 803.780], ["M9", 55.540, 805.780], ["M9", 55.540, 807.780], ["M9", 55.540, 809.780], ["M9", 55.540, 811.780], ["M9", 55.540, 813.780], ["M9", 55.540, 815.780], ["M9", 55.540, 817.780], ["M9", 105.540, 51.780], ["M9", 105.540, 53.780], ["M9", 105.540, 55.780], ["M9", 105.540, 57.780], ["M9", 105.540, 59.780], ["M9", 105.540, 61.780], ["M9", 105.540, 63.780], ["M9", 105.540, 65.780], ["M9", 105.540, 67.780], ["M9", 105.540, 101.780], ["M9", 105.540, 103.780], ["M9", 105.540, 105.780], ["M9", 105.540, 107.780], ["M9", 105.540, 109.780], ["M9", 105.540, 111.780], ["M9", 105.540, 113.780], ["M9", 105.540, 115.780], ["M9", 105.540, 117.780], ["M9", 105.540, 151.780], ["M9", 105.540, 153.780], ["M9", 105.540, 155.780], ["M9", 105.540, 157.780], ["M9", 105.540, 159.780], ["M9", 105.540, 161.780], ["M9", 105.540, 163.780], ["M9", 105.540, 165.780], ["M9", 105.540, 167.780], ["M9", 105.540, 201.780], ["M9", 105.540, 203.780], ["M9", 105.540, 205.780], ["M9", 105.540, 207.780], ["M9", 105.540, 209.780], ["M9", 105.540, 211.780], ["M9", 105.540, 213.780], ["M9", 105.540, 215.780], ["M9", 105.540, 217.780], ["M9", 105.540, 251.780], ["M9", 105.540, 253.780], ["M9", 105.540, 255.780], ["M9", 105.540, 257.780], ["M9", 105.540, 259.780], ["M9", 105.540, 261.780], ["M9", 105.540, 263.780], ["M9", 105.540, 265.780], ["M9", 105.540, 267.780], ["M9", 105.540, 301.780], ["M9", 105.540, 303.780], ["M9", 105.540, 305.780], ["M9", 105.540, 307.780], ["M9", 105.540, 309.780], ["M9", 105.540, 311.780], ["M9", 105.540, 313.780], ["M9", 105.540, 315.780], ["M9", 105.540, 317.780], ["M9", 105.540, 351.780], ["M9", 105.540, 353.780], ["M9", 105.540, 355.780], ["M9", 105.540, 357.780], ["M9", 105.540, 359.780], ["M9", 105.540, 361.780], ["M9", 105.540, 363.780], ["M9", 105.540, 365.780], ["M9", 105.540, 367.780], ["M9", 105.540, 401.780], ["M9", 105.540, 403.780], ["M9", 105.540, 405.780], ["M9", 105.540, 407.780], ["M9", 105.540, 409.780], ["M9", 105.540, 411.780], ["M9", 105.540, 413.780], ["M9", 105.540, 415.780], ["M9", 105.540, 417.780], ["M9", 105.540, 451.780], ["M9", 105.540, 453.780], ["M9", 105.540, 455.780], ["M9", 105.540, 457.780], ["M9", 105.540, 459.780], ["M9", 105.540, 461.780], ["M9", 105.540, 463.780], ["M9", 105.540, 465.780], ["M9", 105.540, 467.780], ["M9", 105.540, 501.780], ["M9", 105.540, 503.780], ["M9", 105.540, 505.780], ["M9", 105.540, 507.780], ["M9", 105.540, 509.780], ["M9", 105.540, 511.780], ["M9", 105.540, 513.780], ["M9", 105.540, 515.780], ["M9", 105.540, 517.780], ["M9", 105.540, 551.780], ["M9", 105.540, 553.780], ["M9", 105.540, 555.780], ["M9", 105.540, 557.780], ["M9", 105.540, 559.780], ["M9", 105.540, 561.780], ["M9", 105.540, 563.780], ["M9", 105.540, 565.780], ["M9", 105.540, 567.780], ["M9", 105.540, 601.780], ["M9", 105.540, 603.780], ["M9", 105.540, 605.780], ["M9", 105.540, 607.780], ["M9", 105.540, 609.780], ["M9", 105.540, 611.780], ["M9", 105.540, 613.780], ["M9", 105.540, 615.780], ["M9", 105.540, 617.780], ["M9", 105.540, 651.780], ["M9", 105.540, 653.780], ["M9", 105.540, 655.780], ["M9", 105.540, 657.780], ["M9", 105.540, 659.780], ["M9", 105.540, 661.780], ["M9", 105.540, 663.780], ["M9", 105.540, 665.780], ["M9", 105.540, 667.780], ["M9", 105.540, 701.780], ["M9", 105.540, 703.780], ["M9", 105.540, 705.780], ["M9", 105.540, 707.780], ["M9", 105.540, 709.780], ["M9", 105.540, 711.780], ["M9", 105.540, 713.780], ["M9", 105.540, 715.780], ["M9", 105.540, 717.780], ["M9", 105.540, 751.780], ["M9", 105.540, 753.780], ["M9", 105.540, 755.780], ["M9", 105.540, 757.780], ["M9", 105.540, 759.780], ["M9", 105.540, 761.780], ["M9", 105.540, 763.780], ["M9", 105.540, 765.780], ["M9", 105.540, 767.780], ["M9", 105.540, 801.780], ["M9", 105.540, 803.780], ["M9", 105.540, 805.780], ["M9", 105.540, 807.780], ["M9", 105.540, 809.780], ["M9", 105.540, 811.780], ["M9", 105.540, 813.780], ["M9", 105.540, 815.780], ["M9", 105.540, 817.780], ["M9", 155.540, 51.780], ["M9", 155.540, 53.780], ["M9", 155.540, 55.780], ["M9", 155.540, 57.780], ["M9", 155.540, 59.780], ["M9", 155.540, 61.780], ["M9", 155.540, 63.780], ["M9", 155.540, 65.780], ["M9", 155.540, 67.780], ["M9", 155.540, 101.780], ["M9", 155.540, 103.780], ["M9", 155.540, 105.780], ["M9", 155.540, 107.780], ["M9", 155.540, 109.780], ["M9", 155.540, 111.780], ["M9", 155.540, 113.780], ["M9", 155.540, 115.780], ["M9", 155.540, 117.780], ["M9", 155.540, 151.780], ["M9", 155.540, 153.780], ["M9", 155.540, 155.780], ["M9", 155.540, 157.780], ["M9", 155.540, 159.780], ["M9", 155.540, 161.780], ["M9", 155.540, 163.780], ["M9", 155.540, 165.780], ["M9", 155.540, 167.780], ["M9", 155.540, 201.780], ["M9", 155.540, 203.780], ["M9", 155.540, 205.780], ["M9", 155.540, 207.780], ["M9", 155.540, 209.780], ["M9", 155.540, 211.780], ["M9", 155.540, 213.780], ["M9", 155.540, 215.780], ["M9", 155.540, 217.780], ["M9", 155.540, 251.780], ["M9", 155.540, 253.780], ["M9", 155.540, 255.780], ["M9", 155.540, 257.780], ["M9", 155.540, 259.780], ["M9", 155.540, 261.780], ["M9", 155.540, 263.780], ["M9", 155.540, 265.780], ["M9", 155.540, 267.780], ["M9", 155.540, 301.780], ["M9", 155.540, 303.780], ["M9", 155.540, 305.780], ["M9", 155.540, 307.780], ["M9", 155.540, 309.780], ["M9", 155.540, 311.780], ["M9", 155.540, 313.780], ["M9", 155.540, 315.780], ["M9", 155.540, 317.780], ["M9", 155.540, 351.780], ["M9", 155.540, 353.780], ["M9", 155.540, 355.780], ["M9", 155.540, 357.780], ["M9", 155.540, 359.780], ["M9", 155.540, 361.780], ["M9", 155.540, 363.780], ["M9", 155.540, 365.780], ["M9", 155.540, 367.780], ["M9", 155.540, 401.780], ["M9", 155.540, 403.780], ["M9", 155.540, 405.780], ["M9", 155.540, 407.780], ["M9", 155.540, 409.780], ["M9", 155.540, 411.780], ["M9", 155.540, 413.780], ["M9", 155.540, 415.780], ["M9", 155.540, 417.780], ["M9", 155.540, 451.780], ["M9", 155.540, 453.780], ["M9", 155.540, 455.780], ["M9", 155.540, 457.780], ["M9", 155.540, 459.780], ["M9", 155.540, 461.780], ["M9", 155.540, 463.780], ["M9", 155.540, 465.780], ["M9", 155.540, 467.780], ["M9", 155.540, 501.780], ["M9", 155.540, 503.780], ["M9", 155.540, 505.780], ["M9", 155.540, 507.780], ["M9", 155.540, 509.780], ["M9", 155.540, 511.780], ["M9", 155.540, 513.780], ["M9", 155.540, 515.780], ["M9", 155.540, 517.780], ["M9", 155.540, 551.780], ["M9", 155.540, 553.780], ["M9", 155.540, 555.780], ["M9", 155.540, 557.780], ["M9", 155.540, 559.780], ["M9", 155.540, 561.780], ["M9", 155.540, 563.780], ["M9", 155.540, 565.780], ["M9", 155.540, 567.780], ["M9", 155.540, 601.780], ["M9", 155.540, 603.780], ["M9", 155.540, 605.780], ["M9", 155.540, 607.780], ["M9", 155.540, 609.780], ["M9", 155.540, 611.780], ["M9", 155.540, 613.780], ["M9", 155.540, 615.780], ["M9", 155.540, 617.780], ["M9", 155.540, 651.780], ["M9", 155.540, 653.780], ["M9", 155.540, 655.780], ["M9", 155.540, 657.780], ["M9", 155.540, 659.780], ["M9", 155.540, 661.780], ["M9", 155.540, 663.780], ["M9", 155.540, 665.780], ["M9", 155.540, 667.780], ["M9", 155.540, 701.780], ["M9", 155.540, 703.780], ["M9", 155.540, 705.780], ["M9", 155.540, 707.780], ["M9", 155.540, 709.780], ["M9", 155.540, 711.780], ["M9", 155.540, 713.780], ["M9", 155.540, 715.780], ["M9", 155.540, 717.780], ["M9", 155.540, 751.780], ["M9", 155.540, 753.780], ["M9", 155.540, 755.780], ["M9", 155.540, 757.780], ["M9", 155.540, 759.780], ["M9", 155.540, 761.780], ["M9", 155.540, 763.780], ["M9", 155.540, 765.780], ["M9", 155.540, 767.780], ["M9", 155.540, 801.780], ["M9", 155.540, 803.780], ["M9", 155.540, 805.780], ["M9", 155.540, 807.780], ["M9", 155.540, 809.780], ["M9", 155.540, 811.780], ["M9", 155.540, 813.780], ["M9", 155.540, 815.780], ["M9", 155.540, 817.780], ["M9", 205.540, 51.780], ["M9", 205.540, 53.780], ["M9", 205.540, 55.780], ["M9", 205.540, 57.780], ["M9", 205.540, 59.780], ["M9", 205.540, 61.780], ["M9", 205.540, 63.780], ["M9", 205.540, 65.780], ["M9", 205.540, 67.780], ["M9", 205.540, 101.780], ["M9", 205.540, 103.780], ["M9", 205.540, 105.780], ["M9", 205.540, 107.780], ["M9", 205.540, 109.780], ["M9", 205.540, 111.780], ["M9", 205.540, 113.780], ["M9", 205.540, 115.780], ["M9", 205.540, 117.780], ["M9", 205.540, 151.780], ["M9", 205.540, 153.780], ["M9", 205.540, 155.780], ["M9", 205.540, 157.780], ["M9", 205.540, 159.780], ["M9", 205.540, 161.780], ["M9", 205.540, 163.780], ["M9", 205.540, 165.780], ["M9", 205.540, 167.780], ["M9", 205.540, 201.780], ["M9", 205.540, 203.780], ["M9", 205.540, 205.780], ["M9", 205.540, 207.780], ["M9", 205.540, 209.780], ["M9", 205.540, 211.780], ["M9", 205.540, 213.780], ["M9", 205.540, 215.780], ["M9", 205.540, 217.780], ["M9", 205.540, 251.780], ["M9", 205.540, 253.780], ["M9", 205.540, 255.780], ["M9", 205.540, 257.780], ["M9", 205.540, 259.780], ["M9", 205.540, 261.780], ["M9", 205.540, 263.780], ["M9", 205.540, 265.780], ["M9", 205.540, 267.780], ["M9", 205.540, 301.780], ["M9", 205.540, 303.780], ["M9", 205.540, 305.780], ["M9", 205.540, 307.780], ["M9", 205.540, 309.780], ["M9", 205.540, 311.780], ["M9", 205.540, 313.780], ["M9", 205.540, 315.780], ["M9", 205.540, 317.780], ["M9", 205.540, 351.780], ["M9", 205.540, 353.780], ["M9", 205.540, 355.780], ["M9", 205.540, 357.780], ["M9", 205.540, 359.780], ["M9", 205.540, 361.780], ["M9", 205.540, 363.780], ["M9", 205.540, 365.780], ["M9", 205.540, 367.780], ["M9", 205.540, 401.780], ["M9", 205.540, 403.780], ["M9", 205.540, 405.780], ["M9", 205.540, 407.780], ["M9", 205.540, 409.780], ["M9", 205.540, 411.780], ["M9", 205.540, 413.780], ["M9", 205.540, 415.780], ["M9", 205.540, 417.780], ["M9", 205.540, 451.780], ["M9", 205.540, 453.780], ["M9", 205.540, 455.780], ["M9", 205.540, 457.780], ["M9", 205.540, 459.780], ["M9", 205.540, 461.780], ["M9", 205.540, 463.780], ["M9", 205.540, 465.780], ["M9", 205.540, 467.780], ["M9", 205.540, 501.780], ["M9", 205.540, 503.780], ["M9", 205.540, 505.780], ["M9", 205.540, 507.780], ["M9", 205.540, 509.780], ["M9", 205.540, 511.780], ["M9", 205.540, 513.780], ["M9", 205.540, 515.780], ["M9", 205.540, 517.780], ["M9", 205.540, 551.780], ["M9", 205.540, 553.780], ["M9", 205.540, 555.780], ["M9", 205.540, 557.780], ["M9", 205.540, 559.780], ["M9", 205.540, 561.780], ["M9", 205.540, 563.780], ["M9", 205.540, 565.780], ["M9", 205.540, 567.780], ["M9", 205.540, 601.780], ["M9", 205.540, 603.780], ["M9", 205.540, 605.780], ["M9", 205.540, 607.780], ["M9", 205.540, 609.780], ["M9", 205.540, 611.780], ["M9", 205.540, 613.780], ["M9", 205.540, 615.780], ["M9", 205.540, 617.780], ["M9", 205.540, 651.780], ["M9", 205.540, 653.780], ["M9", 205.540, 655.780], ["M9", 205.540, 657.780], ["M9", 205.540, 659.780], ["M9", 205.540, 661.780], ["M9", 205.540, 663.780], ["M9", 205.540, 665.780], ["M9", 205.540, 667.780], ["M9", 205.540, 701.780], ["M9", 205.540, 703.780], ["M9", 205.540, 705.780], ["M9", 205.540, 707.780], ["M9", 205.540, 709.780], ["M9", 205.540, 711.780], ["M9", 205.540, 713.780], ["M9", 205.540, 715.780], ["M9", 205.540, 717.780], ["M9", 205.540, 751.780], ["M9", 205.540, 753.780], ["M9", 205.540, 755.780], ["M9", 205.540, 757.780], ["M9", 205.540, 759.780], ["M9", 205.540, 761.780], ["M9", 205.540, 763.780], ["M9", 205.540, 765.780], ["M9", 205.540, 767.780], ["M9", 205.540, 801.780], ["M9", 205.540, 803.780], ["M9", 205.540, 805.780], ["M9", 205.540, 807.780], ["M9", 205.540, 809.780], ["M9", 205.540, 811.780], ["M9", 205.540, 813.780], ["M9", 205.540, 815.780], ["M9", 205.540, 817.780], ["M9", 255.540, 51.780], ["M9", 255.540, 53.780], ["M9", 255.540, 55.780], ["M9", 255.540, 57.780], ["M9", 255.540, 59.780], ["M9", 255.540, 61.780], ["M9", 255.540, 63.780], ["M9", 255.540, 65.780], ["M9", 255.540, 67.780], ["M9", 255.540, 101.780], ["M9", 255.540, 103.780], ["M9", 255.540, 105.780], ["M9", 255.540, 107.780], ["M9", 255.540, 109.780], ["M9", 255.540, 111.780], ["M9", 255.540, 113.780], ["M9", 255.540, 115.780], ["M9", 255.540, 117.780], ["M9", 255.540, 151.780], ["M9", 255.540, 153.780], ["M9", 255.540, 155.780], ["M9", 255.540, 157.780], ["M9", 255.540, 159.780], ["M9", 255.540, 161.780], ["M9", 255.540, 163.780], ["M9", 255.540, 165.780], ["M9", 255.540, 167.780], ["M9", 255.540, 201.780], ["M9", 255.540, 203.780], ["M9", 255.540, 205.780], ["M9", 255.540, 207.780], ["M9", 255.540, 209.780], ["M9", 255.540, 211.780], ["M9", 255.540, 213.780], ["M9", 255.540, 215.780], ["M9", 255.540, 217.780], ["M9", 255.540, 251.780], ["M9", 255.540, 253.780], ["M9", 255.540, 255.780], ["M9", 255.540, 257.780], ["M9", 255.540, 259.780], ["M9", 255.540, 261.780], ["M9", 255.540, 263.780], ["M9", 255.540, 265.780], ["M9", 255.540, 267.780], ["M9", 255.540, 301.780], ["M9", 255.540, 303.780], ["M9", 255.540, 305.780], ["M9", 255.540, 307.780], ["M9", 255.540, 309.780], ["M9", 255.540, 311.780], ["M9", 255.540, 313.780], ["M9", 255.540, 315.780], ["M9", 255.540, 317.780], ["M9", 255.540, 351.780], ["M9", 255.540, 353.780], ["M9", 255.540, 355.780], ["M9", 255.540, 357.780], ["M9", 255.540, 359.780], ["M9", 255.540, 361.780], ["M9", 255.540, 363.780], ["M9", 255.540, 365.780], ["M9", 255.540, 367.780], ["M9", 255.540, 401.780], ["M9", 255.540, 403.780], ["M9", 255.540, 405.780], ["M9", 255.540, 407.780], ["M9", 255.540, 409.780], ["M9", 255.540, 411.780], ["M9", 255.540, 413.780], ["M9", 255.540, 415.780], ["M9", 255.540, 417.780], ["M9", 255.540, 451.780], ["M9", 255.540, 453.780], ["M9", 255.540, 455.780], ["M9", 255.540, 457.780], ["M9", 255.540, 459.780], ["M9", 255.540, 461.780], ["M9", 255.540, 463.780], ["M9", 255.540, 465.780], ["M9", 255.540, 467.780], ["M9", 255.540, 501.780], ["M9", 255.540, 503.780], ["M9", 255.540, 505.780], ["M9", 255.540, 507.780], ["M9", 255.540, 509.780], ["M9", 255.540, 511.780], ["M9", 255.540, 513.780], ["M9", 255.540, 515.780], ["M9", 255.540, 517.780], ["M9", 255.540, 551.780], ["M9", 255.540, 553.780], ["M9", 255.540, 555.780], ["M9", 255.540, 557.780], ["M9", 255.540, 559.780], ["M9", 255.540, 561.780], ["M9", 255.540, 563.780], ["M9", 255.540, 565.780], ["M9", 255.540, 567.780], ["M9", 255.540, 601.780], ["M9", 255.540, 603.780], ["M9", 255.540, 605.780], ["M9", 255.540, 607.780], ["M9", 255.540, 609.780], ["M9", 255.540, 611.780], ["M9", 255.540, 613.780], ["M9", 255.540, 615.780], ["M9", 255.540, 617.780], ["M9", 255.540, 651.780], ["M9", 255.540, 653.780], ["M9", 255.540, 655.780], ["M9", 255.540, 657.780], ["M9", 255.540, 659.780], ["M9", 255.540, 661.780], ["M9", 255.540, 663.780], ["M9", 255.540, 665.780], ["M9", 255.540, 667.780], ["M9", 255.540, 701.780], ["M9", 255.540, 703.780], ["M9", 255.540, 705.780], ["M9", 255.540, 707.780], ["M9", 255.540, 709.780], ["M9", 255.540, 711.780], ["M9", 255.540, 713.780], ["M9", 255.540, 715.780], ["M9", 255.540, 717.780], ["M9", 255.540, 751.780], ["M9", 255.540, 753.780], ["M9", 255.540, 755.780], ["M9", 255.540, 757.780], ["M9", 255.540, 759.780], ["M9", 255.540, 761.780], ["M9", 255.540, 763.780], ["M9", 255.540, 765.780], ["M9", 255.540, 767.780], ["M9", 255.540, 801.780], ["M9", 255.540, 803.780], ["M9", 255.540, 805.780], ["M9", 255.540, 807.780], ["M9", 255.540, 809.780], ["M9", 255.540, 811.780], ["M9", 255.540, 813.780], ["M9", 255.540, 815.780], ["M9", 255.540, 817.780], ["M9", 305.540, 51.780], ["M9", 305.540, 53.780], ["M9", 305.540, 55.780], ["M9", 305.540, 57.780], ["M9", 305.540, 59.780], ["M9", 305.540, 61.780], ["M9", 305.540, 63.780], ["M9", 305.540, 65.780], ["M9", 305.540, 67.780], ["M9", 305.540, 101.780], ["M9", 305.540, 103.780], ["M9", 305.540, 105.780], ["M9", 305.540, 107.780], ["M9", 305.540, 109.780], ["M9", 305.540, 111.780], ["M9", 305.540, 113.780], ["M9", 305.540, 115.780], ["M9", 305.540, 117.780], ["M9", 305.540, 151.780], ["M9", 305.540, 153.780], ["M9", 305.540, 155.780], ["M9", 305.540, 157.780], ["M9", 305.540, 159.780], ["M9", 305.540, 161.780], ["M9", 305.540, 163.780], ["M9", 305.540, 165.780], ["M9", 305.540, 167.780], ["M9", 305.540, 201.780], ["M9", 305.540, 203.780], ["M9", 305.540, 205.780], ["M9", 305.540, 207.780], ["M9", 305.540, 209.780], ["M9", 305.540, 211.780], ["M9", 305.540, 213.780], ["M9", 305.540, 215.780], ["M9", 305.540, 217.780], ["M9", 305.540, 251.780], ["M9", 305.540, 253.780], ["M9", 305.540, 255.780], ["M9", 305.540, 257.780], ["M9", 305.540, 259.780], ["M9", 305.540, 261.780], ["M9", 305.540, 263.780], ["M9", 305.540, 265.780], ["M9", 305.540, 267.780], ["M9", 305.540, 301.780], ["M9", 305.540, 303.780], ["M9", 305.540, 305.780], ["M9", 305.540, 307.780], ["M9", 305.540, 309.780], ["M9", 305.540, 311.780], ["M9", 305.540, 313.780], ["M9", 305.540, 315.780], ["M9", 305.540, 317.780], ["M9", 305.540, 351.780], ["M9", 305.540, 353.780], ["M9", 305.540, 355.780], ["M9", 305.540, 357.780], ["M9", 305.540, 359.780], ["M9", 305.540, 361.780], ["M9", 305.540, 363.780], ["M9", 305.540, 365.780], ["M9", 305.540, 367.780], ["M9", 305.540, 401.780], ["M9", 305.540, 403.780], ["M9", 305.540, 405.780], ["M9", 305.540, 407.780], ["M9", 305.540, 409.780], ["M9", 305.540, 411.780], ["M9", 305.540, 413.780], ["M9", 305.540, 415.780], ["M9", 305.540, 417.780], ["M9", 305.540, 451.780], ["M9", 305.540, 453.780], ["M9", 305.540, 455.780], ["M9", 305.540, 457.780], ["M9", 305.540, 459.780], ["M9", 305.540, 461.780], ["M9", 305.540, 463.780], ["M9", 305.540, 465.780], ["M9", 305.540, 467.780], ["M9", 305.540, 501.780], ["M9", 305.540, 503.780], ["M9", 305.540, 505.780], ["M9", 305.540, 507.780], ["M9", 305.540, 509.780], ["M9", 305.540, 511.780], ["M9", 305.540, 513.780], ["M9", 305.540, 515.780], ["M9", 305.540, 517.780], ["M9", 305.540, 551.780], ["M9", 305.540, 553.780], ["M9", 305.540, 555.780], ["M9", 305.540, 557.780], ["M9", 305.540, 559.780], ["M9", 305.540, 561.780], ["M9", 305.540, 563.780], ["M9", 305.540, 565.780], ["M9", 305.540, 567.780], ["M9", 305.540, 601.780], ["M9", 305.540, 603.780], ["M9", 305.540, 605.780], ["M9", 305.540, 607.780], ["M9", 305.540, 609.780], ["M9", 305.540, 611.780], ["M9", 305.540, 613.780], ["M9", 305.540, 615.780], ["M9", 305.540, 617.780], ["M9", 305.540, 651.780], ["M9", 305.540, 653.780], ["M9", 305.540, 655.780], ["M9", 305.540, 657.780], ["M9", 305.540, 659.780], ["M9", 305.540, 661.780], ["M9", 305.540, 663.780], ["M9", 305.540, 665.780], ["M9", 305.540, 667.780], ["M9", 305.540, 701.780], ["M9", 305.540, 703.780], ["M9", 305.540, 705.780], ["M9", 305.540, 707.780], ["M9", 305.540, 709.780], ["M9", 305.540, 711.780], ["M9", 305.540, 713.780], ["M9", 305.540, 715.780], ["M9", 305.540, 717.780], ["M9", 305.540, 751.780], ["M9", 305.540, 753.780], ["M9", 305.540, 755.780], ["M9", 305.540, 757.780], ["M9", 305.540, 759.780], ["M9", 305.540, 761.780], ["M9", 305.540, 763.780], ["M9", 305.540, 765.780], ["M9", 305.540, 767.780], ["M9", 305.540, 801.780], ["M9", 305.540, 803.780], ["M9", 305.540, 805.780], ["M9", 305.540, 807.780], ["M9", 305.540, 809.780], ["M9", 305.540, 811.780], ["M9", 305.540, 813.780], ["M9", 305.540, 815.780], ["M9", 305.540, 817.780]]
