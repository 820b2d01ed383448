include = "signoff/rps_slice.limits.toml"
design = "designs/rps_slice.json"

[files]
synth = "build/rps_slice/1_synth.v"
odb = "build/rps_slice/final.odb"
gds = "build/rps_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rps_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rps_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["arr_data[63]"]
reason = "bit 63 of the arrival descriptor is reserved and ignored"

# budgets of the partition: every slice port meets a top-level skid register in the channel beside the slice,
# so 60% of the period is left outside it
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the workload is the line-rate window of the one_slice run: slice 0 takes one in-order arrival per cycle, all
# in bank 0, with pull_ready high, so both path table macros and both macros of the bank read and write in
# every cycle (specification, Memories). Feed points where the top's M8 straps cross the slice's M5 straps,
# written by flow/scripts/feed_points.tcl from 6_final.odb
[power]
workload = "test=one_slice"
from_ns = "line_rate_from_ns"
to_ns = "line_rate_to_ns"
sources.VDD = [
    ["M5", 5.172, 2.7], ["M5", 5.172, 13.5], ["M5", 5.172, 24.3], ["M5", 5.172, 35.1], ["M5", 5.172, 45.9], ["M5", 5.172, 56.7], ["M5", 5.172, 67.5], ["M5", 5.172, 78.3],
    ["M5", 10.572, 2.7], ["M5", 10.572, 13.5], ["M5", 10.572, 24.3], ["M5", 10.572, 35.1], ["M5", 10.572, 45.9], ["M5", 10.572, 56.7], ["M5", 10.572, 67.5], ["M5", 10.572, 78.3],
    ["M5", 15.972, 2.7], ["M5", 15.972, 13.5], ["M5", 15.972, 24.3], ["M5", 15.972, 35.1], ["M5", 15.972, 45.9], ["M5", 15.972, 56.7], ["M5", 15.972, 67.5], ["M5", 15.972, 78.3],
    ["M5", 21.372, 2.7], ["M5", 21.372, 13.5], ["M5", 21.372, 24.3], ["M5", 21.372, 35.1], ["M5", 21.372, 45.9], ["M5", 21.372, 56.7], ["M5", 21.372, 67.5], ["M5", 21.372, 78.3],
    ["M5", 26.772, 2.7], ["M5", 26.772, 13.5], ["M5", 26.772, 24.3], ["M5", 26.772, 35.1], ["M5", 26.772, 45.9], ["M5", 26.772, 56.7], ["M5", 26.772, 67.5], ["M5", 26.772, 78.3],
    ["M5", 32.172, 2.7], ["M5", 32.172, 13.5], ["M5", 32.172, 24.3], ["M5", 32.172, 35.1], ["M5", 32.172, 45.9], ["M5", 32.172, 56.7], ["M5", 32.172, 67.5], ["M5", 32.172, 78.3],
    ["M5", 37.572, 2.7], ["M5", 37.572, 13.5], ["M5", 37.572, 24.3], ["M5", 37.572, 35.1], ["M5", 37.572, 45.9], ["M5", 37.572, 56.7], ["M5", 37.572, 67.5], ["M5", 37.572, 78.3],
    ["M5", 42.972, 2.7], ["M5", 42.972, 13.5], ["M5", 42.972, 24.3], ["M5", 42.972, 35.1], ["M5", 42.972, 45.9], ["M5", 42.972, 56.7], ["M5", 42.972, 67.5], ["M5", 42.972, 78.3],
    ["M5", 48.372, 2.7], ["M5", 48.372, 13.5], ["M5", 48.372, 24.3], ["M5", 48.372, 35.1], ["M5", 48.372, 45.9], ["M5", 48.372, 56.7], ["M5", 48.372, 67.5], ["M5", 48.372, 78.3],
    ["M5", 53.772, 2.7], ["M5", 53.772, 13.5], ["M5", 53.772, 24.3], ["M5", 53.772, 35.1], ["M5", 53.772, 45.9], ["M5", 53.772, 56.7], ["M5", 53.772, 67.5], ["M5", 53.772, 78.3],
    ["M5", 59.172, 2.7], ["M5", 59.172, 13.5], ["M5", 59.172, 24.3], ["M5", 59.172, 35.1], ["M5", 59.172, 45.9], ["M5", 59.172, 56.7], ["M5", 59.172, 67.5], ["M5", 59.172, 78.3],
    ["M5", 64.572, 2.7], ["M5", 64.572, 13.5], ["M5", 64.572, 24.3], ["M5", 64.572, 35.1], ["M5", 64.572, 45.9], ["M5", 64.572, 56.7], ["M5", 64.572, 67.5], ["M5", 64.572, 78.3],
    ["M5", 69.972, 2.7], ["M5", 69.972, 13.5], ["M5", 69.972, 24.3], ["M5", 69.972, 35.1], ["M5", 69.972, 45.9], ["M5", 69.972, 56.7], ["M5", 69.972, 67.5], ["M5", 69.972, 78.3],
    ["M5", 75.372, 2.7], ["M5", 75.372, 13.5], ["M5", 75.372, 24.3], ["M5", 75.372, 35.1], ["M5", 75.372, 45.9], ["M5", 75.372, 56.7], ["M5", 75.372, 67.5], ["M5", 75.372, 78.3],
    ["M5", 80.772, 2.7], ["M5", 80.772, 13.5], ["M5", 80.772, 24.3], ["M5", 80.772, 35.1], ["M5", 80.772, 45.9], ["M5", 80.772, 56.7], ["M5", 80.772, 67.5], ["M5", 80.772, 78.3],
    ["M5", 86.172, 2.7], ["M5", 86.172, 13.5], ["M5", 86.172, 24.3], ["M5", 86.172, 35.1], ["M5", 86.172, 45.9], ["M5", 86.172, 56.7], ["M5", 86.172, 67.5], ["M5", 86.172, 78.3],
    ["M5", 91.572, 2.7], ["M5", 91.572, 13.5], ["M5", 91.572, 24.3], ["M5", 91.572, 35.1], ["M5", 91.572, 45.9], ["M5", 91.572, 56.7], ["M5", 91.572, 67.5], ["M5", 91.572, 78.3],
    ["M5", 96.972, 2.7], ["M5", 96.972, 13.5], ["M5", 96.972, 24.3], ["M5", 96.972, 35.1], ["M5", 96.972, 45.9], ["M5", 96.972, 56.7], ["M5", 96.972, 67.5], ["M5", 96.972, 78.3]
]
sources.VSS = [
    ["M5", 2.472, 8.1], ["M5", 2.472, 18.9], ["M5", 2.472, 29.7], ["M5", 2.472, 40.5], ["M5", 2.472, 51.3], ["M5", 2.472, 62.1], ["M5", 2.472, 72.9], ["M5", 2.472, 83.7],
    ["M5", 7.872, 8.1], ["M5", 7.872, 18.9], ["M5", 7.872, 29.7], ["M5", 7.872, 40.5], ["M5", 7.872, 51.3], ["M5", 7.872, 62.1], ["M5", 7.872, 72.9], ["M5", 7.872, 83.7],
    ["M5", 13.272, 8.1], ["M5", 13.272, 18.9], ["M5", 13.272, 29.7], ["M5", 13.272, 40.5], ["M5", 13.272, 51.3], ["M5", 13.272, 62.1], ["M5", 13.272, 72.9], ["M5", 13.272, 83.7],
    ["M5", 18.672, 8.1], ["M5", 18.672, 18.9], ["M5", 18.672, 29.7], ["M5", 18.672, 40.5], ["M5", 18.672, 51.3], ["M5", 18.672, 62.1], ["M5", 18.672, 72.9], ["M5", 18.672, 83.7],
    ["M5", 24.072, 8.1], ["M5", 24.072, 18.9], ["M5", 24.072, 29.7], ["M5", 24.072, 40.5], ["M5", 24.072, 51.3], ["M5", 24.072, 62.1], ["M5", 24.072, 72.9], ["M5", 24.072, 83.7],
    ["M5", 29.472, 8.1], ["M5", 29.472, 18.9], ["M5", 29.472, 29.7], ["M5", 29.472, 40.5], ["M5", 29.472, 51.3], ["M5", 29.472, 62.1], ["M5", 29.472, 72.9], ["M5", 29.472, 83.7],
    ["M5", 34.872, 8.1], ["M5", 34.872, 18.9], ["M5", 34.872, 29.7], ["M5", 34.872, 40.5], ["M5", 34.872, 51.3], ["M5", 34.872, 62.1], ["M5", 34.872, 72.9], ["M5", 34.872, 83.7],
    ["M5", 40.272, 8.1], ["M5", 40.272, 18.9], ["M5", 40.272, 29.7], ["M5", 40.272, 40.5], ["M5", 40.272, 51.3], ["M5", 40.272, 62.1], ["M5", 40.272, 72.9], ["M5", 40.272, 83.7],
    ["M5", 45.672, 8.1], ["M5", 45.672, 18.9], ["M5", 45.672, 29.7], ["M5", 45.672, 40.5], ["M5", 45.672, 51.3], ["M5", 45.672, 62.1], ["M5", 45.672, 72.9], ["M5", 45.672, 83.7],
    ["M5", 51.072, 8.1], ["M5", 51.072, 18.9], ["M5", 51.072, 29.7], ["M5", 51.072, 40.5], ["M5", 51.072, 51.3], ["M5", 51.072, 62.1], ["M5", 51.072, 72.9], ["M5", 51.072, 83.7],
    ["M5", 56.472, 8.1], ["M5", 56.472, 18.9], ["M5", 56.472, 29.7], ["M5", 56.472, 40.5], ["M5", 56.472, 51.3], ["M5", 56.472, 62.1], ["M5", 56.472, 72.9], ["M5", 56.472, 83.7],
    ["M5", 61.872, 8.1], ["M5", 61.872, 18.9], ["M5", 61.872, 29.7], ["M5", 61.872, 40.5], ["M5", 61.872, 51.3], ["M5", 61.872, 62.1], ["M5", 61.872, 72.9], ["M5", 61.872, 83.7],
    ["M5", 67.272, 8.1], ["M5", 67.272, 18.9], ["M5", 67.272, 29.7], ["M5", 67.272, 40.5], ["M5", 67.272, 51.3], ["M5", 67.272, 62.1], ["M5", 67.272, 72.9], ["M5", 67.272, 83.7],
    ["M5", 72.672, 8.1], ["M5", 72.672, 18.9], ["M5", 72.672, 29.7], ["M5", 72.672, 40.5], ["M5", 72.672, 51.3], ["M5", 72.672, 62.1], ["M5", 72.672, 72.9], ["M5", 72.672, 83.7],
    ["M5", 78.072, 8.1], ["M5", 78.072, 18.9], ["M5", 78.072, 29.7], ["M5", 78.072, 40.5], ["M5", 78.072, 51.3], ["M5", 78.072, 62.1], ["M5", 78.072, 72.9], ["M5", 78.072, 83.7],
    ["M5", 83.472, 8.1], ["M5", 83.472, 18.9], ["M5", 83.472, 29.7], ["M5", 83.472, 40.5], ["M5", 83.472, 51.3], ["M5", 83.472, 62.1], ["M5", 83.472, 72.9], ["M5", 83.472, 83.7],
    ["M5", 88.872, 8.1], ["M5", 88.872, 18.9], ["M5", 88.872, 29.7], ["M5", 88.872, 40.5], ["M5", 88.872, 51.3], ["M5", 88.872, 62.1], ["M5", 88.872, 72.9], ["M5", 88.872, 83.7],
    ["M5", 94.272, 8.1], ["M5", 94.272, 18.9], ["M5", 94.272, 29.7], ["M5", 94.272, 40.5], ["M5", 94.272, 51.3], ["M5", 94.272, 62.1], ["M5", 94.272, 72.9], ["M5", 94.272, 83.7]
]
