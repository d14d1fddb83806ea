include = "signoff/ktex_lane.limits.toml"
design = "designs/ktex_lane.json"

[files]
synth = "build/ktex_lane/synth/ktex_lane.v"
def = "build/ktex_lane/final.def"
gds = "build/ktex_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ktex_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktex_lane_shift.sdc"]

# replay queue; the kit's model has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/sram/fakeregfile_128x64.sv"]

# macros elsewhere in the top-level bench
[[macro]]
name = "fakeram_256x64"
model = ["macros/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/sram/fakeram7_256x32.sv"]

[[macro]]
name = "tdsensor"
lef = "macros/tdsensor/tdsensor.lef"
lib = { slow = "macros/tdsensor/tdsensor_ss.lib", typical = "macros/tdsensor/tdsensor_tt.lib", fast = "macros/tdsensor/tdsensor_ff.lib" }
model = ["macros/tdsensor/tdsensor.sv"]

[[allow]]
what = "unread_input"
names = ["pix_data[87]", "scan_mode"]
reason = "bit 87 of a lane message is always 0 (interface specification, Lane channels); the lane has no reset synchronizer for scan_mode to bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition, derived in the plan from the top's budgets and the crossing split
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.577]
output_ns = [0.0, 0.594]

[[timing.port]]
name = "rel_*"
modes = ["func"]
output_ns = [0.0, 0.5328]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.3552]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# deliberate faults of the own checks
[[fault]]
name = "scan_enable_low"
build = "python3 tests/cases/faults/scan_enable_low.py"
command = "make scan-shift-ktex_lane"
says = "ktex_lane scan shift: FAIL"
needs = ["build/ktex_lane/final.v"]
release = true

[[fault]]
name = "outline_grown"
build = "python3 tests/cases/faults/outline_grown.py"
command = "make check-utilization"
says = "below the target of 56%"
needs = ["build/ktex_lane/final.def", "build/ktex_cmap/final.def"]
release = true

# committed views of this level, compared with the ones built from its layout
[[rebuilt]]
committed = "views/ktex_lane.lef"
built = "build/views/ktex_lane.lef"

[[rebuilt]]
committed = "views/ktex_lane_*.lib"
built = "build/views/ktex_lane_*.lib"
