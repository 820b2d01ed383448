include = "signoff/rps_top.limits.toml"
# the top's layout checks and its drc take several times the default time-outs
patience = 4
design = "designs/rps_top.json"

[files]
synth = "build/rps_top/1_synth.v"
odb = "build/rps_top/final.odb"
gds = "build/rps_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rps_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rps_top.shift.sdc"]

[[macro]]
name = "rps_slice"
lef = "build/rps_slice/views/rps_slice.lef"
gds = "build/rps_slice/final.gds"
lib = { slow = "build/rps_slice/views/rps_slice_slow.lib", fast = "build/rps_slice/views/rps_slice_fast.lib", typical = "build/rps_slice/views/rps_slice_typical.lib" }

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
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, and the interface ignores address bits 1:0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, both of which have bit 0 clear"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously by the chip and released through two-stage synchronizers on clk"

# the scan ports carry no function in func mode; the limits give them no budget there, so they take the
# one the flow closes them to, half the period outside the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the top's supply comes from bumps over the die, so its drop is taken from source points on the M9 straps
# under each bump's pad, printed by flow/top/bumps.tcl with 'make top-bumps' (40 VDD and 40 VSS bumps, 9 points each)
[power]
sources.VDD = [
    ["M9", 28.080, 1.071],
    ["M9", 28.080, 3.071],
    ["M9", 28.080, 5.071],
    ["M9", 28.080, 7.071],
    ["M9", 28.080, 9.071],
    ["M9", 28.080, 11.071],
    ["M9", 28.080, 13.071],
    ["M9", 28.080, 15.071],
    ["M9", 28.080, 17.071],
    ["M9", 114.480, 1.071],
    ["M9", 114.480, 3.071],
    ["M9", 114.480, 5.071],
    ["M9", 114.480, 7.071],
    ["M9", 114.480, 9.071],
    ["M9", 114.480, 11.071],
    ["M9", 114.480, 13.071],
    ["M9", 114.480, 15.071],
    ["M9", 114.480, 17.071],
    ["M9", 200.880, 1.071],
    ["M9", 200.880, 3.071],
    ["M9", 200.880, 5.071],
    ["M9", 200.880, 7.071],
    ["M9", 200.880, 9.071],
    ["M9", 200.880, 11.071],
    ["M9", 200.880, 13.071],
    ["M9", 200.880, 15.071],
    ["M9", 200.880, 17.071],
    ["M9", 287.280, 1.071],
    ["M9", 287.280, 3.071],
    ["M9", 287.280, 5.071],
    ["M9", 287.280, 7.071],
    ["M9", 287.280, 9.071],
    ["M9", 287.280, 11.071],
    ["M9", 287.280, 13.071],
    ["M9", 287.280, 15.071],
    ["M9", 287.280, 17.071],
    ["M9", 373.680, 1.071],
    ["M9", 373.680, 3.071],
    ["M9", 373.680, 5.071],
    ["M9", 373.680, 7.071],
    ["M9", 373.680, 9.071],
    ["M9", 373.680, 11.071],
    ["M9", 373.680, 13.071],
    ["M9", 373.680, 15.071],
    ["M9", 373.680, 17.071],
    ["M9", 71.280, 27.871],
    ["M9", 71.280, 29.871],
    ["M9", 71.280, 31.871],
    ["M9", 71.280, 33.871],
    ["M9", 71.280, 35.871],
    ["M9", 71.280, 37.871],
    ["M9", 71.280, 39.871],
    ["M9", 71.280, 41.871],
    ["M9", 71.280, 43.871],
    ["M9", 157.680, 27.871],
    ["M9", 157.680, 29.871],
    ["M9", 157.680, 31.871],
    ["M9", 157.680, 33.871],
    ["M9", 157.680, 35.871],
    ["M9", 157.680, 37.871],
    ["M9", 157.680, 39.871],
    ["M9", 157.680, 41.871],
    ["M9", 157.680, 43.871],
    ["M9", 244.080, 27.871],
    ["M9", 244.080, 29.871],
    ["M9", 244.080, 31.871],
    ["M9", 244.080, 33.871],
    ["M9", 244.080, 35.871],
    ["M9", 244.080, 37.871],
    ["M9", 244.080, 39.871],
    ["M9", 244.080, 41.871],
    ["M9", 244.080, 43.871],
    ["M9", 330.480, 27.871],
    ["M9", 330.480, 29.871],
    ["M9", 330.480, 31.871],
    ["M9", 330.480, 33.871],
    ["M9", 330.480, 35.871],
    ["M9", 330.480, 37.871],
    ["M9", 330.480, 39.871],
    ["M9", 330.480, 41.871],
    ["M9", 330.480, 43.871],
    ["M9", 416.880, 27.871],
    ["M9", 416.880, 29.871],
    ["M9", 416.880, 31.871],
    ["M9", 416.880, 33.871],
    ["M9", 416.880, 35.871],
    ["M9", 416.880, 37.871],
    ["M9", 416.880, 39.871],
    ["M9", 416.880, 41.871],
    ["M9", 416.880, 43.871],
    ["M9", 28.080, 54.670],
    ["M9", 28.080, 56.670],
    ["M9", 28.080, 58.670],
    ["M9", 28.080, 60.670],
    ["M9", 28.080, 62.670],
    ["M9", 28.080, 64.670],
    ["M9", 28.080, 66.670],
    ["M9", 28.080, 68.670],
    ["M9", 28.080, 70.670],
    ["M9", 114.480, 54.670],
    ["M9", 114.480, 56.670],
    ["M9", 114.480, 58.670],
    ["M9", 114.480, 60.670],
    ["M9", 114.480, 62.670],
    ["M9", 114.480, 64.670],
    ["M9", 114.480, 66.670],
    ["M9", 114.480, 68.670],
    ["M9", 114.480, 70.670],
    ["M9", 200.880, 54.670],
    ["M9", 200.880, 56.670],
    ["M9", 200.880, 58.670],
    ["M9", 200.880, 60.670],
    ["M9", 200.880, 62.670],
    ["M9", 200.880, 64.670],
    ["M9", 200.880, 66.670],
    ["M9", 200.880, 68.670],
    ["M9", 200.880, 70.670],
    ["M9", 287.280, 54.670],
    ["M9", 287.280, 56.670],
    ["M9", 287.280, 58.670],
    ["M9", 287.280, 60.670],
    ["M9", 287.280, 62.670],
    ["M9", 287.280, 64.670],
    ["M9", 287.280, 66.670],
    ["M9", 287.280, 68.670],
    ["M9", 287.280, 70.670],
    ["M9", 373.680, 54.670],
    ["M9", 373.680, 56.670],
    ["M9", 373.680, 58.670],
    ["M9", 373.680, 60.670],
    ["M9", 373.680, 62.670],
    ["M9", 373.680, 64.670],
    ["M9", 373.680, 66.670],
    ["M9", 373.680, 68.670],
    ["M9", 373.680, 70.670],
    ["M9", 71.280, 81.470],
    ["M9", 71.280, 83.470],
    ["M9", 71.280, 85.470],
    ["M9", 71.280, 87.470],
    ["M9", 71.280, 89.470],
    ["M9", 71.280, 91.470],
    ["M9", 71.280, 93.470],
    ["M9", 71.280, 95.470],
    ["M9", 71.280, 97.470],
    ["M9", 157.680, 81.470],
    ["M9", 157.680, 83.470],
    ["M9", 157.680, 85.470],
    ["M9", 157.680, 87.470],
    ["M9", 157.680, 89.470],
    ["M9", 157.680, 91.470],
    ["M9", 157.680, 93.470],
    ["M9", 157.680, 95.470],
    ["M9", 157.680, 97.470],
    ["M9", 244.080, 81.470],
    ["M9", 244.080, 83.470],
    ["M9", 244.080, 85.470],
    ["M9", 244.080, 87.470],
    ["M9", 244.080, 89.470],
    ["M9", 244.080, 91.470],
    ["M9", 244.080, 93.470],
    ["M9", 244.080, 95.470],
    ["M9", 244.080, 97.470],
    ["M9", 330.480, 81.470],
    ["M9", 330.480, 83.470],
    ["M9", 330.480, 85.470],
    ["M9", 330.480, 87.470],
    ["M9", 330.480, 89.470],
    ["M9", 330.480, 91.470],
    ["M9", 330.480, 93.470],
    ["M9", 330.480, 95.470],
    ["M9", 330.480, 97.470],
    ["M9", 416.880, 81.470],
    ["M9", 416.880, 83.470],
    ["M9", 416.880, 85.470],
    ["M9", 416.880, 87.470],
    ["M9", 416.880, 89.470],
    ["M9", 416.880, 91.470],
    ["M9", 416.880, 93.470],
    ["M9", 416.880, 95.470],
    ["M9", 416.880, 97.470],
    ["M9", 28.080, 108.270],
    ["M9", 28.080, 110.270],
    ["M9", 28.080, 112.270],
    ["M9", 28.080, 114.270],
    ["M9", 28.080, 116.270],
    ["M9", 28.080, 118.270],
    ["M9", 28.080, 120.270],
    ["M9", 28.080, 122.270],
    ["M9", 28.080, 124.270],
    ["M9", 114.480, 108.270],
    ["M9", 114.480, 110.270],
    ["M9", 114.480, 112.270],
    ["M9", 114.480, 114.270],
    ["M9", 114.480, 116.270],
    ["M9", 114.480, 118.270],
    ["M9", 114.480, 120.270],
    ["M9", 114.480, 122.270],
    ["M9", 114.480, 124.270],
    ["M9", 200.880, 108.270],
    ["M9", 200.880, 110.270],
    ["M9", 200.880, 112.270],
    ["M9", 200.880, 114.270],
    ["M9", 200.880, 116.270],
    ["M9", 200.880, 118.270],
    ["M9", 200.880, 120.270],
    ["M9", 200.880, 122.270],
    ["M9", 200.880, 124.270],
    ["M9", 287.280, 108.270],
    ["M9", 287.280, 110.270],
    ["M9", 287.280, 112.270],
    ["M9", 287.280, 114.270],
    ["M9", 287.280, 116.270],
    ["M9", 287.280, 118.270],
    ["M9", 287.280, 120.270],
    ["M9", 287.280, 122.270],
    ["M9", 287.280, 124.270],
    ["M9", 373.680, 108.270],
    ["M9", 373.680, 110.270],
    ["M9", 373.680, 112.270],
    ["M9", 373.680, 114.270],
    ["M9", 373.680, 116.270],
    ["M9", 373.680, 118.270],
    ["M9", 373.680, 120.270],
    ["M9", 373.680, 122.270],
    ["M9", 373.680, 124.270],
    ["M9", 71.280, 135.070],
    ["M9", 71.280, 137.070],
    ["M9", 71.280, 139.070],
    ["M9", 71.280, 141.070],
    ["M9", 71.280, 143.070],
    ["M9", 71.280, 145.070],
    ["M9", 71.280, 147.070],
    ["M9", 71.280, 149.070],
    ["M9", 71.280, 151.070],
    ["M9", 157.680, 135.070],
    ["M9", 157.680, 137.070],
    ["M9", 157.680, 139.070],
    ["M9", 157.680, 141.070],
    ["M9", 157.680, 143.070],
    ["M9", 157.680, 145.070],
    ["M9", 157.680, 147.070],
    ["M9", 157.680, 149.070],
    ["M9", 157.680, 151.070],
    ["M9", 244.080, 135.070],
    ["M9", 244.080, 137.070],
    ["M9", 244.080, 139.070],
    ["M9", 244.080, 141.070],
    ["M9", 244.080, 143.070],
    ["M9", 244.080, 145.070],
    ["M9", 244.080, 147.070],
    ["M9", 244.080, 149.070],
    ["M9", 244.080, 151.070],
    ["M9", 330.480, 135.070],
    ["M9", 330.480, 137.070],
    ["M9", 330.480, 139.070],
    ["M9", 330.480, 141.070],
    ["M9", 330.480, 143.070],
    ["M9", 330.480, 145.070],
    ["M9", 330.480, 147.070],
    ["M9", 330.480, 149.070],
    ["M9", 330.480, 151.070],
    ["M9", 416.880, 135.070],
    ["M9", 416.880, 137.070],
    ["M9", 416.880, 139.070],
    ["M9", 416.880, 141.070],
    ["M9", 416.880, 143.070],
    ["M9", 416.880, 145.070],
    ["M9", 416.880, 147.070],
    ["M9", 416.880, 149.070],
    ["M9", 416.880, 151.070],
    ["M9", 28.080, 161.869],
    ["M9", 28.080, 163.869],
    ["M9", 28.080, 165.869],
    ["M9", 28.080, 167.869],
    ["M9", 28.080, 169.869],
    ["M9", 28.080, 171.869],
    ["M9", 28.080, 173.869],
    ["M9", 28.080, 175.869],
    ["M9", 28.080, 177.869],
    ["M9", 114.480, 161.869],
    ["M9", 114.480, 163.869],
    ["M9", 114.480, 165.869],
    ["M9", 114.480, 167.869],
    ["M9", 114.480, 169.869],
    ["M9", 114.480, 171.869],
    ["M9", 114.480, 173.869],
    ["M9", 114.480, 175.869],
    ["M9", 114.480, 177.869],
    ["M9", 200.880, 161.869],
    ["M9", 200.880, 163.869],
    ["M9", 200.880, 165.869],
    ["M9", 200.880, 167.869],
    ["M9", 200.880, 169.869],
    ["M9", 200.880, 171.869],
    ["M9", 200.880, 173.869],
    ["M9", 200.880, 175.869],
    ["M9", 200.880, 177.869],
    ["M9", 287.280, 161.869],
    ["M9", 287.280, 163.869],
    ["M9", 287.280, 165.869],
    ["M9", 287.280, 167.869],
    ["M9", 287.280, 169.869],
    ["M9", 287.280, 171.869],
    ["M9", 287.280, 173.869],
    ["M9", 287.280, 175.869],
    ["M9", 287.280, 177.869],
    ["M9", 373.680, 161.869],
    ["M9", 373.680, 163.869],
    ["M9", 373.680, 165.869],
    ["M9", 373.680, 167.869],
    ["M9", 373.680, 169.869],
    ["M9", 373.680, 171.869],
    ["M9", 373.680, 173.869],
    ["M9", 373.680, 175.869],
    ["M9", 373.680, 177.869],
    ["M9", 71.280, 188.669],
    ["M9", 71.280, 190.669],
    ["M9", 71.280, 192.669],
    ["M9", 71.280, 194.669],
    ["M9", 71.280, 196.669],
    ["M9", 71.280, 198.669],
    ["M9", 71.280, 200.669],
    ["M9", 71.280, 202.669],
    ["M9", 71.280, 204.669],
    ["M9", 157.680, 188.669],
    ["M9", 157.680, 190.669],
    ["M9", 157.680, 192.669],
    ["M9", 157.680, 194.669],
    ["M9", 157.680, 196.669],
    ["M9", 157.680, 198.669],
    ["M9", 157.680, 200.669],
    ["M9", 157.680, 202.669],
    ["M9", 157.680, 204.669],
    ["M9", 244.080, 188.669],
    ["M9", 244.080, 190.669],
    ["M9", 244.080, 192.669],
    ["M9", 244.080, 194.669],
    ["M9", 244.080, 196.669],
    ["M9", 244.080, 198.669],
    ["M9", 244.080, 200.669],
    ["M9", 244.080, 202.669],
    ["M9", 244.080, 204.669],
    ["M9", 330.480, 188.669],
    ["M9", 330.480, 190.669],
    ["M9", 330.480, 192.669],
    ["M9", 330.480, 194.669],
    ["M9", 330.480, 196.669],
    ["M9", 330.480, 198.669],
    ["M9", 330.480, 200.669],
    ["M9", 330.480, 202.669],
    ["M9", 330.480, 204.669],
    ["M9", 416.880, 188.669],
    ["M9", 416.880, 190.669],
    ["M9", 416.880, 192.669],
    ["M9", 416.880, 194.669],
    ["M9", 416.880, 196.669],
    ["M9", 416.880, 198.669],
    ["M9", 416.880, 200.669],
    ["M9", 416.880, 202.669],
    ["M9", 416.880, 204.669],
]
sources.VSS = [
    ["M9", 82.080, 1.071],
    ["M9", 82.080, 3.071],
    ["M9", 82.080, 5.071],
    ["M9", 82.080, 7.071],
    ["M9", 82.080, 9.071],
    ["M9", 82.080, 11.071],
    ["M9", 82.080, 13.071],
    ["M9", 82.080, 15.071],
    ["M9", 82.080, 17.071],
    ["M9", 168.480, 1.071],
    ["M9", 168.480, 3.071],
    ["M9", 168.480, 5.071],
    ["M9", 168.480, 7.071],
    ["M9", 168.480, 9.071],
    ["M9", 168.480, 11.071],
    ["M9", 168.480, 13.071],
    ["M9", 168.480, 15.071],
    ["M9", 168.480, 17.071],
    ["M9", 254.880, 1.071],
    ["M9", 254.880, 3.071],
    ["M9", 254.880, 5.071],
    ["M9", 254.880, 7.071],
    ["M9", 254.880, 9.071],
    ["M9", 254.880, 11.071],
    ["M9", 254.880, 13.071],
    ["M9", 254.880, 15.071],
    ["M9", 254.880, 17.071],
    ["M9", 341.280, 1.071],
    ["M9", 341.280, 3.071],
    ["M9", 341.280, 5.071],
    ["M9", 341.280, 7.071],
    ["M9", 341.280, 9.071],
    ["M9", 341.280, 11.071],
    ["M9", 341.280, 13.071],
    ["M9", 341.280, 15.071],
    ["M9", 341.280, 17.071],
    ["M9", 427.680, 1.071],
    ["M9", 427.680, 3.071],
    ["M9", 427.680, 5.071],
    ["M9", 427.680, 7.071],
    ["M9", 427.680, 9.071],
    ["M9", 427.680, 11.071],
    ["M9", 427.680, 13.071],
    ["M9", 427.680, 15.071],
    ["M9", 427.680, 17.071],
    ["M9", 38.880, 27.871],
    ["M9", 38.880, 29.871],
    ["M9", 38.880, 31.871],
    ["M9", 38.880, 33.871],
    ["M9", 38.880, 35.871],
    ["M9", 38.880, 37.871],
    ["M9", 38.880, 39.871],
    ["M9", 38.880, 41.871],
    ["M9", 38.880, 43.871],
    ["M9", 125.280, 27.871],
    ["M9", 125.280, 29.871],
    ["M9", 125.280, 31.871],
    ["M9", 125.280, 33.871],
    ["M9", 125.280, 35.871],
    ["M9", 125.280, 37.871],
    ["M9", 125.280, 39.871],
    ["M9", 125.280, 41.871],
    ["M9", 125.280, 43.871],
    ["M9", 211.680, 27.871],
    ["M9", 211.680, 29.871],
    ["M9", 211.680, 31.871],
    ["M9", 211.680, 33.871],
    ["M9", 211.680, 35.871],
    ["M9", 211.680, 37.871],
    ["M9", 211.680, 39.871],
    ["M9", 211.680, 41.871],
    ["M9", 211.680, 43.871],
    ["M9", 298.080, 27.871],
    ["M9", 298.080, 29.871],
    ["M9", 298.080, 31.871],
    ["M9", 298.080, 33.871],
    ["M9", 298.080, 35.871],
    ["M9", 298.080, 37.871],
    ["M9", 298.080, 39.871],
    ["M9", 298.080, 41.871],
    ["M9", 298.080, 43.871],
    ["M9", 384.480, 27.871],
    ["M9", 384.480, 29.871],
    ["M9", 384.480, 31.871],
    ["M9", 384.480, 33.871],
    ["M9", 384.480, 35.871],
    ["M9", 384.480, 37.871],
    ["M9", 384.480, 39.871],
    ["M9", 384.480, 41.871],
    ["M9", 384.480, 43.871],
    ["M9", 82.080, 54.670],
    ["M9", 82.080, 56.670],
    ["M9", 82.080, 58.670],
    ["M9", 82.080, 60.670],
    ["M9", 82.080, 62.670],
    ["M9", 82.080, 64.670],
    ["M9", 82.080, 66.670],
    ["M9", 82.080, 68.670],
    ["M9", 82.080, 70.670],
    ["M9", 168.480, 54.670],
    ["M9", 168.480, 56.670],
    ["M9", 168.480, 58.670],
    ["M9", 168.480, 60.670],
    ["M9", 168.480, 62.670],
    ["M9", 168.480, 64.670],
    ["M9", 168.480, 66.670],
    ["M9", 168.480, 68.670],
    ["M9", 168.480, 70.670],
    ["M9", 254.880, 54.670],
    ["M9", 254.880, 56.670],
    ["M9", 254.880, 58.670],
    ["M9", 254.880, 60.670],
    ["M9", 254.880, 62.670],
    ["M9", 254.880, 64.670],
    ["M9", 254.880, 66.670],
    ["M9", 254.880, 68.670],
    ["M9", 254.880, 70.670],
    ["M9", 341.280, 54.670],
    ["M9", 341.280, 56.670],
    ["M9", 341.280, 58.670],
    ["M9", 341.280, 60.670],
    ["M9", 341.280, 62.670],
    ["M9", 341.280, 64.670],
    ["M9", 341.280, 66.670],
    ["M9", 341.280, 68.670],
    ["M9", 341.280, 70.670],
    ["M9", 427.680, 54.670],
    ["M9", 427.680, 56.670],
    ["M9", 427.680, 58.670],
    ["M9", 427.680, 60.670],
    ["M9", 427.680, 62.670],
    ["M9", 427.680, 64.670],
    ["M9", 427.680, 66.670],
    ["M9", 427.680, 68.670],
    ["M9", 427.680, 70.670],
    ["M9", 38.880, 81.470],
    ["M9", 38.880, 83.470],
    ["M9", 38.880, 85.470],
    ["M9", 38.880, 87.470],
    ["M9", 38.880, 89.470],
    ["M9", 38.880, 91.470],
    ["M9", 38.880, 93.470],
    ["M9", 38.880, 95.470],
    ["M9", 38.880, 97.470],
    ["M9", 125.280, 81.470],
    ["M9", 125.280, 83.470],
    ["M9", 125.280, 85.470],
    ["M9", 125.280, 87.470],
    ["M9", 125.280, 89.470],
    ["M9", 125.280, 91.470],
    ["M9", 125.280, 93.470],
    ["M9", 125.280, 95.470],
    ["M9", 125.280, 97.470],
    ["M9", 211.680, 81.470],
    ["M9", 211.680, 83.470],
    ["M9", 211.680, 85.470],
    ["M9", 211.680, 87.470],
    ["M9", 211.680, 89.470],
    ["M9", 211.680, 91.470],
    ["M9", 211.680, 93.470],
    ["M9", 211.680, 95.470],
    ["M9", 211.680, 97.470],
    ["M9", 298.080, 81.470],
    ["M9", 298.080, 83.470],
    ["M9", 298.080, 85.470],
    ["M9", 298.080, 87.470],
    ["M9", 298.080, 89.470],
    ["M9", 298.080, 91.470],
    ["M9", 298.080, 93.470],
    ["M9", 298.080, 95.470],
    ["M9", 298.080, 97.470],
    ["M9", 384.480, 81.470],
    ["M9", 384.480, 83.470],
    ["M9", 384.480, 85.470],
    ["M9", 384.480, 87.470],
    ["M9", 384.480, 89.470],
    ["M9", 384.480, 91.470],
    ["M9", 384.480, 93.470],
    ["M9", 384.480, 95.470],
    ["M9", 384.480, 97.470],
    ["M9", 82.080, 108.270],
    ["M9", 82.080, 110.270],
    ["M9", 82.080, 112.270],
    ["M9", 82.080, 114.270],
    ["M9", 82.080, 116.270],
    ["M9", 82.080, 118.270],
    ["M9", 82.080, 120.270],
    ["M9", 82.080, 122.270],
    ["M9", 82.080, 124.270],
    ["M9", 168.480, 108.270],
    ["M9", 168.480, 110.270],
    ["M9", 168.480, 112.270],
    ["M9", 168.480, 114.270],
    ["M9", 168.480, 116.270],
    ["M9", 168.480, 118.270],
    ["M9", 168.480, 120.270],
    ["M9", 168.480, 122.270],
    ["M9", 168.480, 124.270],
    ["M9", 254.880, 108.270],
    ["M9", 254.880, 110.270],
    ["M9", 254.880, 112.270],
    ["M9", 254.880, 114.270],
    ["M9", 254.880, 116.270],
    ["M9", 254.880, 118.270],
    ["M9", 254.880, 120.270],
    ["M9", 254.880, 122.270],
    ["M9", 254.880, 124.270],
    ["M9", 341.280, 108.270],
    ["M9", 341.280, 110.270],
    ["M9", 341.280, 112.270],
    ["M9", 341.280, 114.270],
    ["M9", 341.280, 116.270],
    ["M9", 341.280, 118.270],
    ["M9", 341.280, 120.270],
    ["M9", 341.280, 122.270],
    ["M9", 341.280, 124.270],
    ["M9", 427.680, 108.270],
    ["M9", 427.680, 110.270],
    ["M9", 427.680, 112.270],
    ["M9", 427.680, 114.270],
    ["M9", 427.680, 116.270],
    ["M9", 427.680, 118.270],
    ["M9", 427.680, 120.270],
    ["M9", 427.680, 122.270],
    ["M9", 427.680, 124.270],
    ["M9", 38.880, 135.070],
    ["M9", 38.880, 137.070],
    ["M9", 38.880, 139.070],
    ["M9", 38.880, 141.070],
    ["M9", 38.880, 143.070],
    ["M9", 38.880, 145.070],
    ["M9", 38.880, 147.070],
    ["M9", 38.880, 149.070],
    ["M9", 38.880, 151.070],
    ["M9", 125.280, 135.070],
    ["M9", 125.280, 137.070],
    ["M9", 125.280, 139.070],
    ["M9", 125.280, 141.070],
    ["M9", 125.280, 143.070],
    ["M9", 125.280, 145.070],
    ["M9", 125.280, 147.070],
    ["M9", 125.280, 149.070],
    ["M9", 125.280, 151.070],
    ["M9", 211.680, 135.070],
    ["M9", 211.680, 137.070],
    ["M9", 211.680, 139.070],
    ["M9", 211.680, 141.070],
    ["M9", 211.680, 143.070],
    ["M9", 211.680, 145.070],
    ["M9", 211.680, 147.070],
    ["M9", 211.680, 149.070],
    ["M9", 211.680, 151.070],
    ["M9", 298.080, 135.070],
    ["M9", 298.080, 137.070],
    ["M9", 298.080, 139.070],
    ["M9", 298.080, 141.070],
    ["M9", 298.080, 143.070],
    ["M9", 298.080, 145.070],
    ["M9", 298.080, 147.070],
    ["M9", 298.080, 149.070],
    ["M9", 298.080, 151.070],
    ["M9", 384.480, 135.070],
    ["M9", 384.480, 137.070],
    ["M9", 384.480, 139.070],
    ["M9", 384.480, 141.070],
    ["M9", 384.480, 143.070],
    ["M9", 384.480, 145.070],
    ["M9", 384.480, 147.070],
    ["M9", 384.480, 149.070],
    ["M9", 384.480, 151.070],
    ["M9", 82.080, 161.869],
    ["M9", 82.080, 163.869],
    ["M9", 82.080, 165.869],
    ["M9", 82.080, 167.869],
    ["M9", 82.080, 169.869],
    ["M9", 82.080, 171.869],
    ["M9", 82.080, 173.869],
    ["M9", 82.080, 175.869],
    ["M9", 82.080, 177.869],
    ["M9", 168.480, 161.869],
    ["M9", 168.480, 163.869],
    ["M9", 168.480, 165.869],
    ["M9", 168.480, 167.869],
    ["M9", 168.480, 169.869],
    ["M9", 168.480, 171.869],
    ["M9", 168.480, 173.869],
    ["M9", 168.480, 175.869],
    ["M9", 168.480, 177.869],
    ["M9", 254.880, 161.869],
    ["M9", 254.880, 163.869],
    ["M9", 254.880, 165.869],
    ["M9", 254.880, 167.869],
    ["M9", 254.880, 169.869],
    ["M9", 254.880, 171.869],
    ["M9", 254.880, 173.869],
    ["M9", 254.880, 175.869],
    ["M9", 254.880, 177.869],
    ["M9", 341.280, 161.869],
    ["M9", 341.280, 163.869],
    ["M9", 341.280, 165.869],
    ["M9", 341.280, 167.869],
    ["M9", 341.280, 169.869],
    ["M9", 341.280, 171.869],
    ["M9", 341.280, 173.869],
    ["M9", 341.280, 175.869],
    ["M9", 341.280, 177.869],
    ["M9", 427.680, 161.869],
    ["M9", 427.680, 163.869],
    ["M9", 427.680, 165.869],
    ["M9", 427.680, 167.869],
    ["M9", 427.680, 169.869],
    ["M9", 427.680, 171.869],
    ["M9", 427.680, 173.869],
    ["M9", 427.680, 175.869],
    ["M9", 427.680, 177.869],
    ["M9", 38.880, 188.669],
    ["M9", 38.880, 190.669],
    ["M9", 38.880, 192.669],
    ["M9", 38.880, 194.669],
    ["M9", 38.880, 196.669],
    ["M9", 38.880, 198.669],
    ["M9", 38.880, 200.669],
    ["M9", 38.880, 202.669],
    ["M9", 38.880, 204.669],
    ["M9", 125.280, 188.669],
    ["M9", 125.280, 190.669],
    ["M9", 125.280, 192.669],
    ["M9", 125.280, 194.669],
    ["M9", 125.280, 196.669],
    ["M9", 125.280, 198.669],
    ["M9", 125.280, 200.669],
    ["M9", 125.280, 202.669],
    ["M9", 125.280, 204.669],
    ["M9", 211.680, 188.669],
    ["M9", 211.680, 190.669],
    ["M9", 211.680, 192.669],
    ["M9", 211.680, 194.669],
    ["M9", 211.680, 196.669],
    ["M9", 211.680, 198.669],
    ["M9", 211.680, 200.669],
    ["M9", 211.680, 202.669],
    ["M9", 211.680, 204.669],
    ["M9", 298.080, 188.669],
    ["M9", 298.080, 190.669],
    ["M9", 298.080, 192.669],
    ["M9", 298.080, 194.669],
    ["M9", 298.080, 196.669],
    ["M9", 298.080, 198.669],
    ["M9", 298.080, 200.669],
    ["M9", 298.080, 202.669],
    ["M9", 298.080, 204.669],
    ["M9", 384.480, 188.669],
    ["M9", 384.480, 190.669],
    ["M9", 384.480, 192.669],
    ["M9", 384.480, 194.669],
    ["M9", 384.480, 196.669],
    ["M9", 384.480, 198.669],
    ["M9", 384.480, 200.669],
    ["M9", 384.480, 202.669],
    ["M9", 384.480, 204.669],
]

# each slice's load in the top's analysis: its power in the top's own workload run, where the eight slices
# share one arrival per cycle (the slice's sign-off power on the workload run at instance dut.u_slice_0, on
# the slice built at b2b7510; runs/rps_slice/06_line_rate_ir.rst). The slice's own sign-off takes the line-rate
# window of one slice (specification, Memories), which at most one slice can draw at a time, since the block
# takes one arrival per cycle in all
[power.macro_mw]
rps_slice = 11.48
