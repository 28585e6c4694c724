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
# Feed points where the top's M6 straps land on the slice's M5 straps, for
# the slice in the top's lowest row (y = 41.04 um), written by
# flow/power_sources.py (make power-sources-slice)
sources.VDD = [
  ["M5", 4.732, 4.344], ["M5", 4.732, 9.744], ["M5", 4.732, 15.144], ["M5", 4.732, 20.544],
  ["M5", 4.732, 25.944], ["M5", 4.732, 31.344], ["M5", 4.732, 36.744], ["M5", 4.732, 42.144],
  ["M5", 4.732, 47.544], ["M5", 4.732, 52.944], ["M5", 4.732, 58.344], ["M5", 4.732, 63.744],
  ["M5", 4.732, 69.144], ["M5", 4.732, 74.544], ["M5", 4.732, 79.944], ["M5", 4.732, 85.344],
  ["M5", 4.732, 90.744], ["M5", 4.732, 96.144], ["M5", 4.732, 101.544], ["M5", 4.732, 106.944],
  ["M5", 4.732, 112.344], ["M5", 4.732, 117.744], ["M5", 4.732, 123.144], ["M5", 4.732, 128.544],
  ["M5", 4.732, 133.944], ["M5", 4.732, 139.344], ["M5", 4.732, 144.744], ["M5", 4.732, 150.144],
  ["M5", 4.732, 155.544], ["M5", 4.732, 160.944], ["M5", 4.732, 166.344], ["M5", 4.732, 171.744],
  ["M5", 4.732, 177.144], ["M5", 4.732, 182.544], ["M5", 10.132, 4.344], ["M5", 10.132, 9.744],
  ["M5", 10.132, 15.144], ["M5", 10.132, 20.544], ["M5", 10.132, 25.944], ["M5", 10.132, 31.344],
  ["M5", 10.132, 36.744], ["M5", 10.132, 42.144], ["M5", 10.132, 47.544], ["M5", 10.132, 52.944],
  ["M5", 10.132, 58.344], ["M5", 10.132, 63.744], ["M5", 10.132, 69.144], ["M5", 10.132, 74.544],
  ["M5", 10.132, 79.944], ["M5", 10.132, 85.344], ["M5", 10.132, 90.744], ["M5", 10.132, 96.144],
  ["M5", 10.132, 101.544], ["M5", 10.132, 106.944], ["M5", 10.132, 112.344], ["M5", 10.132, 117.744],
  ["M5", 10.132, 123.144], ["M5", 10.132, 128.544], ["M5", 10.132, 133.944], ["M5", 10.132, 139.344],
  ["M5", 10.132, 144.744], ["M5", 10.132, 150.144], ["M5", 10.132, 155.544], ["M5", 10.132, 160.944],
  ["M5", 10.132, 166.344], ["M5", 10.132, 171.744], ["M5", 10.132, 177.144], ["M5", 10.132, 182.544],
  ["M5", 15.532, 4.344], ["M5", 15.532, 9.744], ["M5", 15.532, 15.144], ["M5", 15.532, 20.544],
  ["M5", 15.532, 25.944], ["M5", 15.532, 31.344], ["M5", 15.532, 36.744], ["M5", 15.532, 42.144],
  ["M5", 15.532, 47.544], ["M5", 15.532, 52.944], ["M5", 15.532, 58.344], ["M5", 15.532, 63.744],
  ["M5", 15.532, 69.144], ["M5", 15.532, 74.544], ["M5", 15.532, 79.944], ["M5", 15.532, 85.344],
  ["M5", 15.532, 90.744], ["M5", 15.532, 96.144], ["M5", 15.532, 101.544], ["M5", 15.532, 106.944],
  ["M5", 15.532, 112.344], ["M5", 15.532, 117.744], ["M5", 15.532, 123.144], ["M5", 15.532, 128.544],
  ["M5", 15.532, 133.944], ["M5", 15.532, 139.344], ["M5", 15.532, 144.744], ["M5", 15.532, 150.144],
  ["M5", 15.532, 155.544], ["M5", 15.532, 160.944], ["M5", 15.532, 166.344], ["M5", 15.532, 171.744],
  ["M5", 15.532, 177.144], ["M5", 15.532, 182.544], ["M5", 20.932, 4.344], ["M5", 20.932, 9.744],
  ["M5", 20.932, 15.144], ["M5", 20.932, 20.544], ["M5", 20.932, 25.944], ["M5", 20.932, 31.344],
  ["M5", 20.932, 36.744], ["M5", 20.932, 42.144], ["M5", 20.932, 47.544], ["M5", 20.932, 52.944],
  ["M5", 20.932, 58.344], ["M5", 20.932, 63.744], ["M5", 20.932, 69.144], ["M5", 20.932, 74.544],
  ["M5", 20.932, 79.944], ["M5", 20.932, 85.344], ["M5", 20.932, 90.744], ["M5", 20.932, 96.144],
  ["M5", 20.932, 101.544], ["M5", 20.932, 106.944], ["M5", 20.932, 112.344], ["M5", 20.932, 117.744],
  ["M5", 20.932, 123.144], ["M5", 20.932, 128.544], ["M5", 20.932, 133.944], ["M5", 20.932, 139.344],
  ["M5", 20.932, 144.744], ["M5", 20.932, 150.144], ["M5", 20.932, 155.544], ["M5", 20.932, 160.944],
  ["M5", 20.932, 166.344], ["M5", 20.932, 171.744], ["M5", 20.932, 177.144], ["M5", 20.932, 182.544],
  ["M5", 26.332, 4.344], ["M5", 26.332, 9.744], ["M5", 26.332, 15.144], ["M5", 26.332, 20.544],
  ["M5", 26.332, 25.944], ["M5", 26.332, 31.344], ["M5", 26.332, 36.744], ["M5", 26.332, 42.144],
  ["M5", 26.332, 47.544], ["M5", 26.332, 52.944], ["M5", 26.332, 58.344], ["M5", 26.332, 63.744],
  ["M5", 26.332, 69.144], ["M5", 26.332, 74.544], ["M5", 26.332, 79.944], ["M5", 26.332, 85.344],
  ["M5", 26.332, 90.744], ["M5", 26.332, 96.144], ["M5", 26.332, 101.544], ["M5", 26.332, 106.944],
  ["M5", 26.332, 112.344], ["M5", 26.332, 117.744], ["M5", 26.332, 123.144], ["M5", 26.332, 128.544],
  ["M5", 26.332, 133.944], ["M5", 26.332, 139.344], ["M5", 26.332, 144.744], ["M5", 26.332, 150.144],
  ["M5", 26.332, 155.544], ["M5", 26.332, 160.944], ["M5", 26.332, 166.344], ["M5", 26.332, 171.744],
  ["M5", 26.332, 177.144], ["M5", 26.332, 182.544], ["M5", 31.732, 4.344], ["M5", 31.732, 9.744],
  ["M5", 31.732, 15.144], ["M5", 31.732, 20.544], ["M5", 31.732, 25.944], ["M5", 31.732, 31.344],
  ["M5", 31.732, 36.744], ["M5", 31.732, 42.144], ["M5", 31.732, 47.544], ["M5", 31.732, 52.944],
  ["M5", 31.732, 58.344], ["M5", 31.732, 63.744], ["M5", 31.732, 69.144], ["M5", 31.732, 74.544],
  ["M5", 31.732, 79.944], ["M5", 31.732, 85.344], ["M5", 31.732, 90.744], ["M5", 31.732, 96.144],
  ["M5", 31.732, 101.544], ["M5", 31.732, 106.944], ["M5", 31.732, 112.344], ["M5", 31.732, 117.744],
  ["M5", 31.732, 123.144], ["M5", 31.732, 128.544], ["M5", 31.732, 133.944], ["M5", 31.732, 139.344],
  ["M5", 31.732, 144.744], ["M5", 31.732, 150.144], ["M5", 31.732, 155.544], ["M5", 31.732, 160.944],
  ["M5", 31.732, 166.344], ["M5", 31.732, 171.744], ["M5", 31.732, 177.144], ["M5", 31.732, 182.544],
  ["M5", 37.132, 4.344], ["M5", 37.132, 9.744], ["M5", 37.132, 15.144], ["M5", 37.132, 20.544],
  ["M5", 37.132, 25.944], ["M5", 37.132, 31.344], ["M5", 37.132, 36.744], ["M5", 37.132, 42.144],
  ["M5", 37.132, 47.544], ["M5", 37.132, 52.944], ["M5", 37.132, 58.344], ["M5", 37.132, 63.744],
  ["M5", 37.132, 69.144], ["M5", 37.132, 74.544], ["M5", 37.132, 79.944], ["M5", 37.132, 85.344],
  ["M5", 37.132, 90.744], ["M5", 37.132, 96.144], ["M5", 37.132, 101.544], ["M5", 37.132, 106.944],
  ["M5", 37.132, 112.344], ["M5", 37.132, 117.744], ["M5", 37.132, 123.144], ["M5", 37.132, 128.544],
  ["M5", 37.132, 133.944], ["M5", 37.132, 139.344], ["M5", 37.132, 144.744], ["M5", 37.132, 150.144],
  ["M5", 37.132, 155.544], ["M5", 37.132, 160.944], ["M5", 37.132, 166.344], ["M5", 37.132, 171.744],
  ["M5", 37.132, 177.144], ["M5", 37.132, 182.544], ["M5", 42.532, 4.344], ["M5", 42.532, 9.744],
  ["M5", 42.532, 15.144], ["M5", 42.532, 20.544], ["M5", 42.532, 25.944], ["M5", 42.532, 31.344],
  ["M5", 42.532, 36.744], ["M5", 42.532, 42.144], ["M5", 42.532, 47.544], ["M5", 42.532, 52.944],
  ["M5", 42.532, 58.344], ["M5", 42.532, 63.744], ["M5", 42.532, 69.144], ["M5", 42.532, 74.544],
  ["M5", 42.532, 79.944], ["M5", 42.532, 85.344], ["M5", 42.532, 90.744], ["M5", 42.532, 96.144],
  ["M5", 42.532, 101.544], ["M5", 42.532, 106.944], ["M5", 42.532, 112.344], ["M5", 42.532, 117.744],
  ["M5", 42.532, 123.144], ["M5", 42.532, 128.544], ["M5", 42.532, 133.944], ["M5", 42.532, 139.344],
  ["M5", 42.532, 144.744], ["M5", 42.532, 150.144], ["M5", 42.532, 155.544], ["M5", 42.532, 160.944],
  ["M5", 42.532, 166.344], ["M5", 42.532, 171.744], ["M5", 42.532, 177.144], ["M5", 42.532, 182.544],
  ["M5", 47.932, 4.344], ["M5", 47.932, 9.744], ["M5", 47.932, 15.144], ["M5", 47.932, 20.544],
  ["M5", 47.932, 25.944], ["M5", 47.932, 31.344], ["M5", 47.932, 36.744], ["M5", 47.932, 42.144],
  ["M5", 47.932, 47.544], ["M5", 47.932, 52.944], ["M5", 47.932, 58.344], ["M5", 47.932, 63.744],
  ["M5", 47.932, 69.144], ["M5", 47.932, 74.544], ["M5", 47.932, 79.944], ["M5", 47.932, 85.344],
  ["M5", 47.932, 90.744], ["M5", 47.932, 96.144], ["M5", 47.932, 101.544], ["M5", 47.932, 106.944],
  ["M5", 47.932, 112.344], ["M5", 47.932, 117.744], ["M5", 47.932, 123.144], ["M5", 47.932, 128.544],
  ["M5", 47.932, 133.944], ["M5", 47.932, 139.344], ["M5", 47.932, 144.744], ["M5", 47.932, 150.144],
  ["M5", 47.932, 155.544], ["M5", 47.932, 160.944], ["M5", 47.932, 166.344], ["M5", 47.932, 171.744],
  ["M5", 47.932, 177.144], ["M5", 47.932, 182.544], ["M5", 53.332, 4.344], ["M5", 53.332, 9.744],
  ["M5", 53.332, 15.144], ["M5", 53.332, 20.544], ["M5", 53.332, 25.944], ["M5", 53.332, 31.344],
  ["M5", 53.332, 36.744], ["M5", 53.332, 42.144], ["M5", 53.332, 47.544], ["M5", 53.332, 52.944],
  ["M5", 53.332, 58.344], ["M5", 53.332, 63.744], ["M5", 53.332, 69.144], ["M5", 53.332, 74.544],
  ["M5", 53.332, 79.944], ["M5", 53.332, 85.344], ["M5", 53.332, 90.744], ["M5", 53.332, 96.144],
  ["M5", 53.332, 101.544], ["M5", 53.332, 106.944], ["M5", 53.332, 112.344], ["M5", 53.332, 117.744],
  ["M5", 53.332, 123.144], ["M5", 53.332, 128.544], ["M5", 53.332, 133.944], ["M5", 53.332, 139.344],
  ["M5", 53.332, 144.744], ["M5", 53.332, 150.144], ["M5", 53.332, 155.544], ["M5", 53.332, 160.944],
  ["M5", 53.332, 166.344], ["M5", 53.332, 171.744], ["M5", 53.332, 177.144], ["M5", 53.332, 182.544],
  ["M5", 58.732, 4.344], ["M5", 58.732, 9.744], ["M5", 58.732, 15.144], ["M5", 58.732, 20.544],
  ["M5", 58.732, 25.944], ["M5", 58.732, 31.344], ["M5", 58.732, 36.744], ["M5", 58.732, 42.144],
  ["M5", 58.732, 47.544], ["M5", 58.732, 52.944], ["M5", 58.732, 58.344], ["M5", 58.732, 63.744],
  ["M5", 58.732, 69.144], ["M5", 58.732, 74.544], ["M5", 58.732, 79.944], ["M5", 58.732, 85.344],
  ["M5", 58.732, 90.744], ["M5", 58.732, 96.144], ["M5", 58.732, 101.544], ["M5", 58.732, 106.944],
  ["M5", 58.732, 112.344], ["M5", 58.732, 117.744], ["M5", 58.732, 123.144], ["M5", 58.732, 128.544],
  ["M5", 58.732, 133.944], ["M5", 58.732, 139.344], ["M5", 58.732, 144.744], ["M5", 58.732, 150.144],
  ["M5", 58.732, 155.544], ["M5", 58.732, 160.944], ["M5", 58.732, 166.344], ["M5", 58.732, 171.744],
  ["M5", 58.732, 177.144], ["M5", 58.732, 182.544], ["M5", 64.132, 4.344], ["M5", 64.132, 9.744],
  ["M5", 64.132, 15.144], ["M5", 64.132, 20.544], ["M5", 64.132, 25.944], ["M5", 64.132, 31.344],
  ["M5", 64.132, 36.744], ["M5", 64.132, 42.144], ["M5", 64.132, 47.544], ["M5", 64.132, 52.944],
  ["M5", 64.132, 58.344], ["M5", 64.132, 63.744], ["M5", 64.132, 69.144], ["M5", 64.132, 74.544],
  ["M5", 64.132, 79.944], ["M5", 64.132, 85.344], ["M5", 64.132, 90.744], ["M5", 64.132, 96.144],
  ["M5", 64.132, 101.544], ["M5", 64.132, 106.944], ["M5", 64.132, 112.344], ["M5", 64.132, 117.744],
  ["M5", 64.132, 123.144], ["M5", 64.132, 128.544], ["M5", 64.132, 133.944], ["M5", 64.132, 139.344],
  ["M5", 64.132, 144.744], ["M5", 64.132, 150.144], ["M5", 64.132, 155.544], ["M5", 64.132, 160.944],
  ["M5", 64.132, 166.344], ["M5", 64.132, 171.744], ["M5", 64.132, 177.144], ["M5", 64.132, 182.544],
  ["M5", 69.532, 4.344], ["M5", 69.532, 9.744], ["M5", 69.532, 15.144], ["M5", 69.532, 20.544],
  ["M5", 69.532, 25.944], ["M5", 69.532, 31.344], ["M5", 69.532, 36.744], ["M5", 69.532, 42.144],
  ["M5", 69.532, 47.544], ["M5", 69.532, 52.944], ["M5", 69.532, 58.344], ["M5", 69.532, 63.744],
  ["M5", 69.532, 69.144], ["M5", 69.532, 74.544], ["M5", 69.532, 79.944], ["M5", 69.532, 85.344],
  ["M5", 69.532, 90.744], ["M5", 69.532, 96.144], ["M5", 69.532, 101.544], ["M5", 69.532, 106.944],
  ["M5", 69.532, 112.344], ["M5", 69.532, 117.744], ["M5", 69.532, 123.144], ["M5", 69.532, 128.544],
  ["M5", 69.532, 133.944], ["M5", 69.532, 139.344], ["M5", 69.532, 144.744], ["M5", 69.532, 150.144],
  ["M5", 69.532, 155.544], ["M5", 69.532, 160.944], ["M5", 69.532, 166.344], ["M5", 69.532, 171.744],
  ["M5", 69.532, 177.144], ["M5", 69.532, 182.544], ["M5", 74.932, 4.344], ["M5", 74.932, 9.744],
  ["M5", 74.932, 15.144], ["M5", 74.932, 20.544], ["M5", 74.932, 25.944], ["M5", 74.932, 31.344],
  ["M5", 74.932, 36.744], ["M5", 74.932, 42.144], ["M5", 74.932, 47.544], ["M5", 74.932, 52.944],
  ["M5", 74.932, 58.344], ["M5", 74.932, 63.744], ["M5", 74.932, 69.144], ["M5", 74.932, 74.544],
  ["M5", 74.932, 79.944], ["M5", 74.932, 85.344], ["M5", 74.932, 90.744], ["M5", 74.932, 96.144],
  ["M5", 74.932, 101.544], ["M5", 74.932, 106.944], ["M5", 74.932, 112.344], ["M5", 74.932, 117.744],
  ["M5", 74.932, 123.144], ["M5", 74.932, 128.544], ["M5", 74.932, 133.944], ["M5", 74.932, 139.344],
  ["M5", 74.932, 144.744], ["M5", 74.932, 150.144], ["M5", 74.932, 155.544], ["M5", 74.932, 160.944],
  ["M5", 74.932, 166.344], ["M5", 74.932, 171.744], ["M5", 74.932, 177.144], ["M5", 74.932, 182.544],
  ["M5", 80.332, 4.344], ["M5", 80.332, 9.744], ["M5", 80.332, 15.144], ["M5", 80.332, 20.544],
  ["M5", 80.332, 25.944], ["M5", 80.332, 31.344], ["M5", 80.332, 36.744], ["M5", 80.332, 42.144],
  ["M5", 80.332, 47.544], ["M5", 80.332, 52.944], ["M5", 80.332, 58.344], ["M5", 80.332, 63.744],
  ["M5", 80.332, 69.144], ["M5", 80.332, 74.544], ["M5", 80.332, 79.944], ["M5", 80.332, 85.344],
  ["M5", 80.332, 90.744], ["M5", 80.332, 96.144], ["M5", 80.332, 101.544], ["M5", 80.332, 106.944],
  ["M5", 80.332, 112.344], ["M5", 80.332, 117.744], ["M5", 80.332, 123.144], ["M5", 80.332, 128.544],
  ["M5", 80.332, 133.944], ["M5", 80.332, 139.344], ["M5", 80.332, 144.744], ["M5", 80.332, 150.144],
  ["M5", 80.332, 155.544], ["M5", 80.332, 160.944], ["M5", 80.332, 166.344], ["M5", 80.332, 171.744],
  ["M5", 80.332, 177.144], ["M5", 80.332, 182.544], ["M5", 85.732, 4.344], ["M5", 85.732, 9.744],
  ["M5", 85.732, 15.144], ["M5", 85.732, 20.544], ["M5", 85.732, 25.944], ["M5", 85.732, 31.344],
  ["M5", 85.732, 36.744], ["M5", 85.732, 42.144], ["M5", 85.732, 47.544], ["M5", 85.732, 52.944],
  ["M5", 85.732, 58.344], ["M5", 85.732, 63.744], ["M5", 85.732, 69.144], ["M5", 85.732, 74.544],
  ["M5", 85.732, 79.944], ["M5", 85.732, 85.344], ["M5", 85.732, 90.744], ["M5", 85.732, 96.144],
  ["M5", 85.732, 101.544], ["M5", 85.732, 106.944], ["M5", 85.732, 112.344], ["M5", 85.732, 117.744],
  ["M5", 85.732, 123.144], ["M5", 85.732, 128.544], ["M5", 85.732, 133.944], ["M5", 85.732, 139.344],
  ["M5", 85.732, 144.744], ["M5", 85.732, 150.144], ["M5", 85.732, 155.544], ["M5", 85.732, 160.944],
  ["M5", 85.732, 166.344], ["M5", 85.732, 171.744], ["M5", 85.732, 177.144], ["M5", 85.732, 182.544],
  ["M5", 91.132, 4.344], ["M5", 91.132, 9.744], ["M5", 91.132, 15.144], ["M5", 91.132, 20.544],
  ["M5", 91.132, 25.944], ["M5", 91.132, 31.344], ["M5", 91.132, 36.744], ["M5", 91.132, 42.144],
  ["M5", 91.132, 47.544], ["M5", 91.132, 52.944], ["M5", 91.132, 58.344], ["M5", 91.132, 63.744],
  ["M5", 91.132, 69.144], ["M5", 91.132, 74.544], ["M5", 91.132, 79.944], ["M5", 91.132, 85.344],
  ["M5", 91.132, 90.744], ["M5", 91.132, 96.144], ["M5", 91.132, 101.544], ["M5", 91.132, 106.944],
  ["M5", 91.132, 112.344], ["M5", 91.132, 117.744], ["M5", 91.132, 123.144], ["M5", 91.132, 128.544],
  ["M5", 91.132, 133.944], ["M5", 91.132, 139.344], ["M5", 91.132, 144.744], ["M5", 91.132, 150.144],
  ["M5", 91.132, 155.544], ["M5", 91.132, 160.944], ["M5", 91.132, 166.344], ["M5", 91.132, 171.744],
  ["M5", 91.132, 177.144], ["M5", 91.132, 182.544], ["M5", 96.532, 4.344], ["M5", 96.532, 9.744],
  ["M5", 96.532, 15.144], ["M5", 96.532, 20.544], ["M5", 96.532, 25.944], ["M5", 96.532, 31.344],
  ["M5", 96.532, 36.744], ["M5", 96.532, 42.144], ["M5", 96.532, 47.544], ["M5", 96.532, 52.944],
  ["M5", 96.532, 58.344], ["M5", 96.532, 63.744], ["M5", 96.532, 69.144], ["M5", 96.532, 74.544],
  ["M5", 96.532, 79.944], ["M5", 96.532, 85.344], ["M5", 96.532, 90.744], ["M5", 96.532, 96.144],
  ["M5", 96.532, 101.544], ["M5", 96.532, 106.944], ["M5", 96.532, 112.344], ["M5", 96.532, 117.744],
  ["M5", 96.532, 123.144], ["M5", 96.532, 128.544], ["M5", 96.532, 133.944], ["M5", 96.532, 139.344],
  ["M5", 96.532, 144.744], ["M5", 96.532, 150.144], ["M5", 96.532, 155.544], ["M5", 96.532, 160.944],
  ["M5", 96.532, 166.344], ["M5", 96.532, 171.744], ["M5", 96.532, 177.144], ["M5", 96.532, 182.544],
  ["M5", 101.932, 4.344], ["M5", 101.932, 9.744], ["M5", 101.932, 15.144], ["M5", 101.932, 20.544],
  ["M5", 101.932, 25.944], ["M5", 101.932, 31.344], ["M5", 101.932, 36.744], ["M5", 101.932, 42.144],
  ["M5", 101.932, 47.544], ["M5", 101.932, 52.944], ["M5", 101.932, 58.344], ["M5", 101.932, 63.744],
  ["M5", 101.932, 69.144], ["M5", 101.932, 74.544], ["M5", 101.932, 79.944], ["M5", 101.932, 85.344],
  ["M5", 101.932, 90.744], ["M5", 101.932, 96.144], ["M5", 101.932, 101.544], ["M5", 101.932, 106.944],
  ["M5", 101.932, 112.344], ["M5", 101.932, 117.744], ["M5", 101.932, 123.144], ["M5", 101.932, 128.544],
  ["M5", 101.932, 133.944], ["M5", 101.932, 139.344], ["M5", 101.932, 144.744], ["M5", 101.932, 150.144],
  ["M5", 101.932, 155.544], ["M5", 101.932, 160.944], ["M5", 101.932, 166.344], ["M5", 101.932, 171.744],
  ["M5", 101.932, 177.144], ["M5", 101.932, 182.544], ["M5", 107.332, 4.344], ["M5", 107.332, 9.744],
  ["M5", 107.332, 15.144], ["M5", 107.332, 20.544], ["M5", 107.332, 25.944], ["M5", 107.332, 31.344],
  ["M5", 107.332, 36.744], ["M5", 107.332, 42.144], ["M5", 107.332, 47.544], ["M5", 107.332, 52.944],
  ["M5", 107.332, 58.344], ["M5", 107.332, 63.744], ["M5", 107.332, 69.144], ["M5", 107.332, 74.544],
  ["M5", 107.332, 79.944], ["M5", 107.332, 85.344], ["M5", 107.332, 90.744], ["M5", 107.332, 96.144],
  ["M5", 107.332, 101.544], ["M5", 107.332, 106.944], ["M5", 107.332, 112.344], ["M5", 107.332, 117.744],
  ["M5", 107.332, 123.144], ["M5", 107.332, 128.544], ["M5", 107.332, 133.944], ["M5", 107.332, 139.344],
  ["M5", 107.332, 144.744], ["M5", 107.332, 150.144], ["M5", 107.332, 155.544], ["M5", 107.332, 160.944],
  ["M5", 107.332, 166.344], ["M5", 107.332, 171.744], ["M5", 107.332, 177.144], ["M5", 107.332, 182.544],
  ["M5", 112.732, 4.344], ["M5", 112.732, 9.744], ["M5", 112.732, 15.144], ["M5", 112.732, 20.544],
  ["M5", 112.732, 25.944], ["M5", 112.732, 31.344], ["M5", 112.732, 36.744], ["M5", 112.732, 42.144],
  ["M5", 112.732, 47.544], ["M5", 112.732, 52.944], ["M5", 112.732, 58.344], ["M5", 112.732, 63.744],
  ["M5", 112.732, 69.144], ["M5", 112.732, 74.544], ["M5", 112.732, 79.944], ["M5", 112.732, 85.344],
  ["M5", 112.732, 90.744], ["M5", 112.732, 96.144], ["M5", 112.732, 101.544], ["M5", 112.732, 106.944],
  ["M5", 112.732, 112.344], ["M5", 112.732, 117.744], ["M5", 112.732, 123.144], ["M5", 112.732, 128.544],
  ["M5", 112.732, 133.944], ["M5", 112.732, 139.344], ["M5", 112.732, 144.744], ["M5", 112.732, 150.144],
  ["M5", 112.732, 155.544], ["M5", 112.732, 160.944], ["M5", 112.732, 166.344], ["M5", 112.732, 171.744],
  ["M5", 112.732, 177.144], ["M5", 112.732, 182.544], ["M5", 118.132, 4.344], ["M5", 118.132, 9.744],
  ["M5", 118.132, 15.144], ["M5", 118.132, 20.544], ["M5", 118.132, 25.944], ["M5", 118.132, 31.344],
  ["M5", 118.132, 36.744], ["M5", 118.132, 42.144], ["M5", 118.132, 47.544], ["M5", 118.132, 52.944],
  ["M5", 118.132, 58.344], ["M5", 118.132, 63.744], ["M5", 118.132, 69.144], ["M5", 118.132, 74.544],
  ["M5", 118.132, 79.944], ["M5", 118.132, 85.344], ["M5", 118.132, 90.744], ["M5", 118.132, 96.144],
  ["M5", 118.132, 101.544], ["M5", 118.132, 106.944], ["M5", 118.132, 112.344], ["M5", 118.132, 117.744],
  ["M5", 118.132, 123.144], ["M5", 118.132, 128.544], ["M5", 118.132, 133.944], ["M5", 118.132, 139.344],
  ["M5", 118.132, 144.744], ["M5", 118.132, 150.144], ["M5", 118.132, 155.544], ["M5", 118.132, 160.944],
  ["M5", 118.132, 166.344], ["M5", 118.132, 171.744], ["M5", 118.132, 177.144], ["M5", 118.132, 182.544],
]
sources.VSS = [
  ["M5", 4.540, 4.728], ["M5", 4.540, 10.128], ["M5", 4.540, 15.528], ["M5", 4.540, 20.928],
  ["M5", 4.540, 26.328], ["M5", 4.540, 31.728], ["M5", 4.540, 37.128], ["M5", 4.540, 42.528],
  ["M5", 4.540, 47.928], ["M5", 4.540, 53.328], ["M5", 4.540, 58.728], ["M5", 4.540, 64.128],
  ["M5", 4.540, 69.528], ["M5", 4.540, 74.928], ["M5", 4.540, 80.328], ["M5", 4.540, 85.728],
  ["M5", 4.540, 91.128], ["M5", 4.540, 96.528], ["M5", 4.540, 101.928], ["M5", 4.540, 107.328],
  ["M5", 4.540, 112.728], ["M5", 4.540, 118.128], ["M5", 4.540, 123.528], ["M5", 4.540, 128.928],
  ["M5", 4.540, 134.328], ["M5", 4.540, 139.728], ["M5", 4.540, 145.128], ["M5", 4.540, 150.528],
  ["M5", 4.540, 155.928], ["M5", 4.540, 161.328], ["M5", 4.540, 166.728], ["M5", 4.540, 172.128],
  ["M5", 4.540, 177.528], ["M5", 4.540, 182.928], ["M5", 9.940, 4.728], ["M5", 9.940, 10.128],
  ["M5", 9.940, 15.528], ["M5", 9.940, 20.928], ["M5", 9.940, 26.328], ["M5", 9.940, 31.728],
  ["M5", 9.940, 37.128], ["M5", 9.940, 42.528], ["M5", 9.940, 47.928], ["M5", 9.940, 53.328],
  ["M5", 9.940, 58.728], ["M5", 9.940, 64.128], ["M5", 9.940, 69.528], ["M5", 9.940, 74.928],
  ["M5", 9.940, 80.328], ["M5", 9.940, 85.728], ["M5", 9.940, 91.128], ["M5", 9.940, 96.528],
  ["M5", 9.940, 101.928], ["M5", 9.940, 107.328], ["M5", 9.940, 112.728], ["M5", 9.940, 118.128],
  ["M5", 9.940, 123.528], ["M5", 9.940, 128.928], ["M5", 9.940, 134.328], ["M5", 9.940, 139.728],
  ["M5", 9.940, 145.128], ["M5", 9.940, 150.528], ["M5", 9.940, 155.928], ["M5", 9.940, 161.328],
  ["M5", 9.940, 166.728], ["M5", 9.940, 172.128], ["M5", 9.940, 177.528], ["M5", 9.940, 182.928],
  ["M5", 15.340, 4.728], ["M5", 15.340, 10.128], ["M5", 15.340, 15.528], ["M5", 15.340, 20.928],
  ["M5", 15.340, 26.328], ["M5", 15.340, 31.728], ["M5", 15.340, 37.128], ["M5", 15.340, 42.528],
  ["M5", 15.340, 47.928], ["M5", 15.340, 53.328], ["M5", 15.340, 58.728], ["M5", 15.340, 64.128],
  ["M5", 15.340, 69.528], ["M5", 15.340, 74.928], ["M5", 15.340, 80.328], ["M5", 15.340, 85.728],
  ["M5", 15.340, 91.128], ["M5", 15.340, 96.528], ["M5", 15.340, 101.928], ["M5", 15.340, 107.328],
  ["M5", 15.340, 112.728], ["M5", 15.340, 118.128], ["M5", 15.340, 123.528], ["M5", 15.340, 128.928],
  ["M5", 15.340, 134.328], ["M5", 15.340, 139.728], ["M5", 15.340, 145.128], ["M5", 15.340, 150.528],
  ["M5", 15.340, 155.928], ["M5", 15.340, 161.328], ["M5", 15.340, 166.728], ["M5", 15.340, 172.128],
  ["M5", 15.340, 177.528], ["M5", 15.340, 182.928], ["M5", 20.740, 4.728], ["M5", 20.740, 10.128],
  ["M5", 20.740, 15.528], ["M5", 20.740, 20.928], ["M5", 20.740, 26.328], ["M5", 20.740, 31.728],
  ["M5", 20.740, 37.128], ["M5", 20.740, 42.528], ["M5", 20.740, 47.928], ["M5", 20.740, 53.328],
  ["M5", 20.740, 58.728], ["M5", 20.740, 64.128], ["M5", 20.740, 69.528], ["M5", 20.740, 74.928],
  ["M5", 20.740, 80.328], ["M5", 20.740, 85.728], ["M5", 20.740, 91.128], ["M5", 20.740, 96.528],
  ["M5", 20.740, 101.928], ["M5", 20.740, 107.328], ["M5", 20.740, 112.728], ["M5", 20.740, 118.128],
  ["M5", 20.740, 123.528], ["M5", 20.740, 128.928], ["M5", 20.740, 134.328], ["M5", 20.740, 139.728],
  ["M5", 20.740, 145.128], ["M5", 20.740, 150.528], ["M5", 20.740, 155.928], ["M5", 20.740, 161.328],
  ["M5", 20.740, 166.728], ["M5", 20.740, 172.128], ["M5", 20.740, 177.528], ["M5", 20.740, 182.928],
  ["M5", 26.140, 4.728], ["M5", 26.140, 10.128], ["M5", 26.140, 15.528], ["M5", 26.140, 20.928],
  ["M5", 26.140, 26.328], ["M5", 26.140, 31.728], ["M5", 26.140, 37.128], ["M5", 26.140, 42.528],
  ["M5", 26.140, 47.928], ["M5", 26.140, 53.328], ["M5", 26.140, 58.728], ["M5", 26.140, 64.128],
  ["M5", 26.140, 69.528], ["M5", 26.140, 74.928], ["M5", 26.140, 80.328], ["M5", 26.140, 85.728],
  ["M5", 26.140, 91.128], ["M5", 26.140, 96.528], ["M5", 26.140, 101.928], ["M5", 26.140, 107.328],
  ["M5", 26.140, 112.728], ["M5", 26.140, 118.128], ["M5", 26.140, 123.528], ["M5", 26.140, 128.928],
  ["M5", 26.140, 134.328], ["M5", 26.140, 139.728], ["M5", 26.140, 145.128], ["M5", 26.140, 150.528],
  ["M5", 26.140, 155.928], ["M5", 26.140, 161.328], ["M5", 26.140, 166.728], ["M5", 26.140, 172.128],
  ["M5", 26.140, 177.528], ["M5", 26.140, 182.928], ["M5", 31.540, 4.728], ["M5", 31.540, 10.128],
  ["M5", 31.540, 15.528], ["M5", 31.540, 20.928], ["M5", 31.540, 26.328], ["M5", 31.540, 31.728],
  ["M5", 31.540, 37.128], ["M5", 31.540, 42.528], ["M5", 31.540, 47.928], ["M5", 31.540, 53.328],
  ["M5", 31.540, 58.728], ["M5", 31.540, 64.128], ["M5", 31.540, 69.528], ["M5", 31.540, 74.928],
  ["M5", 31.540, 80.328], ["M5", 31.540, 85.728], ["M5", 31.540, 91.128], ["M5", 31.540, 96.528],
  ["M5", 31.540, 101.928], ["M5", 31.540, 107.328], ["M5", 31.540, 112.728], ["M5", 31.540, 118.128],
  ["M5", 31.540, 123.528], ["M5", 31.540, 128.928], ["M5", 31.540, 134.328], ["M5", 31.540, 139.728],
  ["M5", 31.540, 145.128], ["M5", 31.540, 150.528], ["M5", 31.540, 155.928], ["M5", 31.540, 161.328],
  ["M5", 31.540, 166.728], ["M5", 31.540, 172.128], ["M5", 31.540, 177.528], ["M5", 31.540, 182.928],
  ["M5", 36.940, 4.728], ["M5", 36.940, 10.128], ["M5", 36.940, 15.528], ["M5", 36.940, 20.928],
  ["M5", 36.940, 26.328], ["M5", 36.940, 31.728], ["M5", 36.940, 37.128], ["M5", 36.940, 42.528],
  ["M5", 36.940, 47.928], ["M5", 36.940, 53.328], ["M5", 36.940, 58.728], ["M5", 36.940, 64.128],
  ["M5", 36.940, 69.528], ["M5", 36.940, 74.928], ["M5", 36.940, 80.328], ["M5", 36.940, 85.728],
  ["M5", 36.940, 91.128], ["M5", 36.940, 96.528], ["M5", 36.940, 101.928], ["M5", 36.940, 107.328],
  ["M5", 36.940, 112.728], ["M5", 36.940, 118.128], ["M5", 36.940, 123.528], ["M5", 36.940, 128.928],
  ["M5", 36.940, 134.328], ["M5", 36.940, 139.728], ["M5", 36.940, 145.128], ["M5", 36.940, 150.528],
  ["M5", 36.940, 155.928], ["M5", 36.940, 161.328], ["M5", 36.940, 166.728], ["M5", 36.940, 172.128],
  ["M5", 36.940, 177.528], ["M5", 36.940, 182.928], ["M5", 42.340, 4.728], ["M5", 42.340, 10.128],
  ["M5", 42.340, 15.528], ["M5", 42.340, 20.928], ["M5", 42.340, 26.328], ["M5", 42.340, 31.728],
  ["M5", 42.340, 37.128], ["M5", 42.340, 42.528], ["M5", 42.340, 47.928], ["M5", 42.340, 53.328],
  ["M5", 42.340, 58.728], ["M5", 42.340, 64.128], ["M5", 42.340, 69.528], ["M5", 42.340, 74.928],
  ["M5", 42.340, 80.328], ["M5", 42.340, 85.728], ["M5", 42.340, 91.128], ["M5", 42.340, 96.528],
  ["M5", 42.340, 101.928], ["M5", 42.340, 107.328], ["M5", 42.340, 112.728], ["M5", 42.340, 118.128],
  ["M5", 42.340, 123.528], ["M5", 42.340, 128.928], ["M5", 42.340, 134.328], ["M5", 42.340, 139.728],
  ["M5", 42.340, 145.128], ["M5", 42.340, 150.528], ["M5", 42.340, 155.928], ["M5", 42.340, 161.328],
  ["M5", 42.340, 166.728], ["M5", 42.340, 172.128], ["M5", 42.340, 177.528], ["M5", 42.340, 182.928],
  ["M5", 47.740, 4.728], ["M5", 47.740, 10.128], ["M5", 47.740, 15.528], ["M5", 47.740, 20.928],
  ["M5", 47.740, 26.328], ["M5", 47.740, 31.728], ["M5", 47.740, 37.128], ["M5", 47.740, 42.528],
  ["M5", 47.740, 47.928], ["M5", 47.740, 53.328], ["M5", 47.740, 58.728], ["M5", 47.740, 64.128],
  ["M5", 47.740, 69.528], ["M5", 47.740, 74.928], ["M5", 47.740, 80.328], ["M5", 47.740, 85.728],
  ["M5", 47.740, 91.128], ["M5", 47.740, 96.528], ["M5", 47.740, 101.928], ["M5", 47.740, 107.328],
  ["M5", 47.740, 112.728], ["M5", 47.740, 118.128], ["M5", 47.740, 123.528], ["M5", 47.740, 128.928],
  ["M5", 47.740, 134.328], ["M5", 47.740, 139.728], ["M5", 47.740, 145.128], ["M5", 47.740, 150.528],
  ["M5", 47.740, 155.928], ["M5", 47.740, 161.328], ["M5", 47.740, 166.728], ["M5", 47.740, 172.128],
  ["M5", 47.740, 177.528], ["M5", 47.740, 182.928], ["M5", 53.140, 4.728], ["M5", 53.140, 10.128],
  ["M5", 53.140, 15.528], ["M5", 53.140, 20.928], ["M5", 53.140, 26.328], ["M5", 53.140, 31.728],
  ["M5", 53.140, 37.128], ["M5", 53.140, 42.528], ["M5", 53.140, 47.928], ["M5", 53.140, 53.328],
  ["M5", 53.140, 58.728], ["M5", 53.140, 64.128], ["M5", 53.140, 69.528], ["M5", 53.140, 74.928],
  ["M5", 53.140, 80.328], ["M5", 53.140, 85.728], ["M5", 53.140, 91.128], ["M5", 53.140, 96.528],
  ["M5", 53.140, 101.928], ["M5", 53.140, 107.328], ["M5", 53.140, 112.728], ["M5", 53.140, 118.128],
  ["M5", 53.140, 123.528], ["M5", 53.140, 128.928], ["M5", 53.140, 134.328], ["M5", 53.140, 139.728],
  ["M5", 53.140, 145.128], ["M5", 53.140, 150.528], ["M5", 53.140, 155.928], ["M5", 53.140, 161.328],
  ["M5", 53.140, 166.728], ["M5", 53.140, 172.128], ["M5", 53.140, 177.528], ["M5", 53.140, 182.928],
  ["M5", 58.540, 4.728], ["M5", 58.540, 10.128], ["M5", 58.540, 15.528], ["M5", 58.540, 20.928],
  ["M5", 58.540, 26.328], ["M5", 58.540, 31.728], ["M5", 58.540, 37.128], ["M5", 58.540, 42.528],
  ["M5", 58.540, 47.928], ["M5", 58.540, 53.328], ["M5", 58.540, 58.728], ["M5", 58.540, 64.128],
  ["M5", 58.540, 69.528], ["M5", 58.540, 74.928], ["M5", 58.540, 80.328], ["M5", 58.540, 85.728],
  ["M5", 58.540, 91.128], ["M5", 58.540, 96.528], ["M5", 58.540, 101.928], ["M5", 58.540, 107.328],
  ["M5", 58.540, 112.728], ["M5", 58.540, 118.128], ["M5", 58.540, 123.528], ["M5", 58.540, 128.928],
  ["M5", 58.540, 134.328], ["M5", 58.540, 139.728], ["M5", 58.540, 145.128], ["M5", 58.540, 150.528],
  ["M5", 58.540, 155.928], ["M5", 58.540, 161.328], ["M5", 58.540, 166.728], ["M5", 58.540, 172.128],
  ["M5", 58.540, 177.528], ["M5", 58.540, 182.928], ["M5", 63.940, 4.728], ["M5", 63.940, 10.128],
  ["M5", 63.940, 15.528], ["M5", 63.940, 20.928], ["M5", 63.940, 26.328], ["M5", 63.940, 31.728],
  ["M5", 63.940, 37.128], ["M5", 63.940, 42.528], ["M5", 63.940, 47.928], ["M5", 63.940, 53.328],
  ["M5", 63.940, 58.728], ["M5", 63.940, 64.128], ["M5", 63.940, 69.528], ["M5", 63.940, 74.928],
  ["M5", 63.940, 80.328], ["M5", 63.940, 85.728], ["M5", 63.940, 91.128], ["M5", 63.940, 96.528],
  ["M5", 63.940, 101.928], ["M5", 63.940, 107.328], ["M5", 63.940, 112.728], ["M5", 63.940, 118.128],
  ["M5", 63.940, 123.528], ["M5", 63.940, 128.928], ["M5", 63.940, 134.328], ["M5", 63.940, 139.728],
  ["M5", 63.940, 145.128], ["M5", 63.940, 150.528], ["M5", 63.940, 155.928], ["M5", 63.940, 161.328],
  ["M5", 63.940, 166.728], ["M5", 63.940, 172.128], ["M5", 63.940, 177.528], ["M5", 63.940, 182.928],
  ["M5", 69.340, 4.728], ["M5", 69.340, 10.128], ["M5", 69.340, 15.528], ["M5", 69.340, 20.928],
  ["M5", 69.340, 26.328], ["M5", 69.340, 31.728], ["M5", 69.340, 37.128], ["M5", 69.340, 42.528],
  ["M5", 69.340, 47.928], ["M5", 69.340, 53.328], ["M5", 69.340, 58.728], ["M5", 69.340, 64.128],
  ["M5", 69.340, 69.528], ["M5", 69.340, 74.928], ["M5", 69.340, 80.328], ["M5", 69.340, 85.728],
  ["M5", 69.340, 91.128], ["M5", 69.340, 96.528], ["M5", 69.340, 101.928], ["M5", 69.340, 107.328],
  ["M5", 69.340, 112.728], ["M5", 69.340, 118.128], ["M5", 69.340, 123.528], ["M5", 69.340, 128.928],
  ["M5", 69.340, 134.328], ["M5", 69.340, 139.728], ["M5", 69.340, 145.128], ["M5", 69.340, 150.528],
  ["M5", 69.340, 155.928], ["M5", 69.340, 161.328], ["M5", 69.340, 166.728], ["M5", 69.340, 172.128],
  ["M5", 69.340, 177.528], ["M5", 69.340, 182.928], ["M5", 74.740, 4.728], ["M5", 74.740, 10.128],
  ["M5", 74.740, 15.528], ["M5", 74.740, 20.928], ["M5", 74.740, 26.328], ["M5", 74.740, 31.728],
  ["M5", 74.740, 37.128], ["M5", 74.740, 42.528], ["M5", 74.740, 47.928], ["M5", 74.740, 53.328],
  ["M5", 74.740, 58.728], ["M5", 74.740, 64.128], ["M5", 74.740, 69.528], ["M5", 74.740, 74.928],
  ["M5", 74.740, 80.328], ["M5", 74.740, 85.728], ["M5", 74.740, 91.128], ["M5", 74.740, 96.528],
  ["M5", 74.740, 101.928], ["M5", 74.740, 107.328], ["M5", 74.740, 112.728], ["M5", 74.740, 118.128],
  ["M5", 74.740, 123.528], ["M5", 74.740, 128.928], ["M5", 74.740, 134.328], ["M5", 74.740, 139.728],
  ["M5", 74.740, 145.128], ["M5", 74.740, 150.528], ["M5", 74.740, 155.928], ["M5", 74.740, 161.328],
  ["M5", 74.740, 166.728], ["M5", 74.740, 172.128], ["M5", 74.740, 177.528], ["M5", 74.740, 182.928],
  ["M5", 80.140, 4.728], ["M5", 80.140, 10.128], ["M5", 80.140, 15.528], ["M5", 80.140, 20.928],
  ["M5", 80.140, 26.328], ["M5", 80.140, 31.728], ["M5", 80.140, 37.128], ["M5", 80.140, 42.528],
  ["M5", 80.140, 47.928], ["M5", 80.140, 53.328], ["M5", 80.140, 58.728], ["M5", 80.140, 64.128],
  ["M5", 80.140, 69.528], ["M5", 80.140, 74.928], ["M5", 80.140, 80.328], ["M5", 80.140, 85.728],
  ["M5", 80.140, 91.128], ["M5", 80.140, 96.528], ["M5", 80.140, 101.928], ["M5", 80.140, 107.328],
  ["M5", 80.140, 112.728], ["M5", 80.140, 118.128], ["M5", 80.140, 123.528], ["M5", 80.140, 128.928],
  ["M5", 80.140, 134.328], ["M5", 80.140, 139.728], ["M5", 80.140, 145.128], ["M5", 80.140, 150.528],
  ["M5", 80.140, 155.928], ["M5", 80.140, 161.328], ["M5", 80.140, 166.728], ["M5", 80.140, 172.128],
  ["M5", 80.140, 177.528], ["M5", 80.140, 182.928], ["M5", 85.540, 4.728], ["M5", 85.540, 10.128],
  ["M5", 85.540, 15.528], ["M5", 85.540, 20.928], ["M5", 85.540, 26.328], ["M5", 85.540, 31.728],
  ["M5", 85.540, 37.128], ["M5", 85.540, 42.528], ["M5", 85.540, 47.928], ["M5", 85.540, 53.328],
  ["M5", 85.540, 58.728], ["M5", 85.540, 64.128], ["M5", 85.540, 69.528], ["M5", 85.540, 74.928],
  ["M5", 85.540, 80.328], ["M5", 85.540, 85.728], ["M5", 85.540, 91.128], ["M5", 85.540, 96.528],
  ["M5", 85.540, 101.928], ["M5", 85.540, 107.328], ["M5", 85.540, 112.728], ["M5", 85.540, 118.128],
  ["M5", 85.540, 123.528], ["M5", 85.540, 128.928], ["M5", 85.540, 134.328], ["M5", 85.540, 139.728],
  ["M5", 85.540, 145.128], ["M5", 85.540, 150.528], ["M5", 85.540, 155.928], ["M5", 85.540, 161.328],
  ["M5", 85.540, 166.728], ["M5", 85.540, 172.128], ["M5", 85.540, 177.528], ["M5", 85.540, 182.928],
  ["M5", 90.940, 4.728], ["M5", 90.940, 10.128], ["M5", 90.940, 15.528], ["M5", 90.940, 20.928],
  ["M5", 90.940, 26.328], ["M5", 90.940, 31.728], ["M5", 90.940, 37.128], ["M5", 90.940, 42.528],
  ["M5", 90.940, 47.928], ["M5", 90.940, 53.328], ["M5", 90.940, 58.728], ["M5", 90.940, 64.128],
  ["M5", 90.940, 69.528], ["M5", 90.940, 74.928], ["M5", 90.940, 80.328], ["M5", 90.940, 85.728],
  ["M5", 90.940, 91.128], ["M5", 90.940, 96.528], ["M5", 90.940, 101.928], ["M5", 90.940, 107.328],
  ["M5", 90.940, 112.728], ["M5", 90.940, 118.128], ["M5", 90.940, 123.528], ["M5", 90.940, 128.928],
  ["M5", 90.940, 134.328], ["M5", 90.940, 139.728], ["M5", 90.940, 145.128], ["M5", 90.940, 150.528],
  ["M5", 90.940, 155.928], ["M5", 90.940, 161.328], ["M5", 90.940, 166.728], ["M5", 90.940, 172.128],
  ["M5", 90.940, 177.528], ["M5", 90.940, 182.928], ["M5", 96.340, 4.728], ["M5", 96.340, 10.128],
  ["M5", 96.340, 15.528], ["M5", 96.340, 20.928], ["M5", 96.340, 26.328], ["M5", 96.340, 31.728],
  ["M5", 96.340, 37.128], ["M5", 96.340, 42.528], ["M5", 96.340, 47.928], ["M5", 96.340, 53.328],
  ["M5", 96.340, 58.728], ["M5", 96.340, 64.128], ["M5", 96.340, 69.528], ["M5", 96.340, 74.928],
  ["M5", 96.340, 80.328], ["M5", 96.340, 85.728], ["M5", 96.340, 91.128], ["M5", 96.340, 96.528],
  ["M5", 96.340, 101.928], ["M5", 96.340, 107.328], ["M5", 96.340, 112.728], ["M5", 96.340, 118.128],
  ["M5", 96.340, 123.528], ["M5", 96.340, 128.928], ["M5", 96.340, 134.328], ["M5", 96.340, 139.728],
  ["M5", 96.340, 145.128], ["M5", 96.340, 150.528], ["M5", 96.340, 155.928], ["M5", 96.340, 161.328],
  ["M5", 96.340, 166.728], ["M5", 96.340, 172.128], ["M5", 96.340, 177.528], ["M5", 96.340, 182.928],
  ["M5", 101.740, 4.728], ["M5", 101.740, 10.128], ["M5", 101.740, 15.528], ["M5", 101.740, 20.928],
  ["M5", 101.740, 26.328], ["M5", 101.740, 31.728], ["M5", 101.740, 37.128], ["M5", 101.740, 42.528],
  ["M5", 101.740, 47.928], ["M5", 101.740, 53.328], ["M5", 101.740, 58.728], ["M5", 101.740, 64.128],
  ["M5", 101.740, 69.528], ["M5", 101.740, 74.928], ["M5", 101.740, 80.328], ["M5", 101.740, 85.728],
  ["M5", 101.740, 91.128], ["M5", 101.740, 96.528], ["M5", 101.740, 101.928], ["M5", 101.740, 107.328],
  ["M5", 101.740, 112.728], ["M5", 101.740, 118.128], ["M5", 101.740, 123.528], ["M5", 101.740, 128.928],
  ["M5", 101.740, 134.328], ["M5", 101.740, 139.728], ["M5", 101.740, 145.128], ["M5", 101.740, 150.528],
  ["M5", 101.740, 155.928], ["M5", 101.740, 161.328], ["M5", 101.740, 166.728], ["M5", 101.740, 172.128],
  ["M5", 101.740, 177.528], ["M5", 101.740, 182.928], ["M5", 107.140, 4.728], ["M5", 107.140, 10.128],
  ["M5", 107.140, 15.528], ["M5", 107.140, 20.928], ["M5", 107.140, 26.328], ["M5", 107.140, 31.728],
  ["M5", 107.140, 37.128], ["M5", 107.140, 42.528], ["M5", 107.140, 47.928], ["M5", 107.140, 53.328],
  ["M5", 107.140, 58.728], ["M5", 107.140, 64.128], ["M5", 107.140, 69.528], ["M5", 107.140, 74.928],
  ["M5", 107.140, 80.328], ["M5", 107.140, 85.728], ["M5", 107.140, 91.128], ["M5", 107.140, 96.528],
  ["M5", 107.140, 101.928], ["M5", 107.140, 107.328], ["M5", 107.140, 112.728], ["M5", 107.140, 118.128],
  ["M5", 107.140, 123.528], ["M5", 107.140, 128.928], ["M5", 107.140, 134.328], ["M5", 107.140, 139.728],
  ["M5", 107.140, 145.128], ["M5", 107.140, 150.528], ["M5", 107.140, 155.928], ["M5", 107.140, 161.328],
  ["M5", 107.140, 166.728], ["M5", 107.140, 172.128], ["M5", 107.140, 177.528], ["M5", 107.140, 182.928],
  ["M5", 112.540, 4.728], ["M5", 112.540, 10.128], ["M5", 112.540, 15.528], ["M5", 112.540, 20.928],
  ["M5", 112.540, 26.328], ["M5", 112.540, 31.728], ["M5", 112.540, 37.128], ["M5", 112.540, 42.528],
  ["M5", 112.540, 47.928], ["M5", 112.540, 53.328], ["M5", 112.540, 58.728], ["M5", 112.540, 64.128],
  ["M5", 112.540, 69.528], ["M5", 112.540, 74.928], ["M5", 112.540, 80.328], ["M5", 112.540, 85.728],
  ["M5", 112.540, 91.128], ["M5", 112.540, 96.528], ["M5", 112.540, 101.928], ["M5", 112.540, 107.328],
  ["M5", 112.540, 112.728], ["M5", 112.540, 118.128], ["M5", 112.540, 123.528], ["M5", 112.540, 128.928],
  ["M5", 112.540, 134.328], ["M5", 112.540, 139.728], ["M5", 112.540, 145.128], ["M5", 112.540, 150.528],
  ["M5", 112.540, 155.928], ["M5", 112.540, 161.328], ["M5", 112.540, 166.728], ["M5", 112.540, 172.128],
  ["M5", 112.540, 177.528], ["M5", 112.540, 182.928], ["M5", 117.940, 4.728], ["M5", 117.940, 10.128],
  ["M5", 117.940, 15.528], ["M5", 117.940, 20.928], ["M5", 117.940, 26.328], ["M5", 117.940, 31.728],
  ["M5", 117.940, 37.128], ["M5", 117.940, 42.528], ["M5", 117.940, 47.928], ["M5", 117.940, 53.328],
  ["M5", 117.940, 58.728], ["M5", 117.940, 64.128], ["M5", 117.940, 69.528], ["M5", 117.940, 74.928],
  ["M5", 117.940, 80.328], ["M5", 117.940, 85.728], ["M5", 117.940, 91.128], ["M5", 117.940, 96.528],
  ["M5", 117.940, 101.928], ["M5", 117.940, 107.328], ["M5", 117.940, 112.728], ["M5", 117.940, 118.128],
  ["M5", 117.940, 123.528], ["M5", 117.940, 128.928], ["M5", 117.940, 134.328], ["M5", 117.940, 139.728],
  ["M5", 117.940, 145.128], ["M5", 117.940, 150.528], ["M5", 117.940, 155.928], ["M5", 117.940, 161.328],
  ["M5", 117.940, 166.728], ["M5", 117.940, 172.128], ["M5", 117.940, 177.528], ["M5", 117.940, 182.928],
  ["M5", 123.340, 4.728], ["M5", 123.340, 10.128], ["M5", 123.340, 15.528], ["M5", 123.340, 20.928],
  ["M5", 123.340, 26.328], ["M5", 123.340, 31.728], ["M5", 123.340, 37.128], ["M5", 123.340, 42.528],
  ["M5", 123.340, 47.928], ["M5", 123.340, 53.328], ["M5", 123.340, 58.728], ["M5", 123.340, 64.128],
  ["M5", 123.340, 69.528], ["M5", 123.340, 74.928], ["M5", 123.340, 80.328], ["M5", 123.340, 85.728],
  ["M5", 123.340, 91.128], ["M5", 123.340, 96.528], ["M5", 123.340, 101.928], ["M5", 123.340, 107.328],
  ["M5", 123.340, 112.728], ["M5", 123.340, 118.128], ["M5", 123.340, 123.528], ["M5", 123.340, 128.928],
  ["M5", 123.340, 134.328], ["M5", 123.340, 139.728], ["M5", 123.340, 145.128], ["M5", 123.340, 150.528],
  ["M5", 123.340, 155.928], ["M5", 123.340, 161.328], ["M5", 123.340, 166.728], ["M5", 123.340, 172.128],
  ["M5", 123.340, 177.528], ["M5", 123.340, 182.928],
]
