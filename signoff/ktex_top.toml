include = "signoff/ktex_top.limits.toml"
design = "designs/ktex_top.json"
patience = 4

[files]
synth = "build/ktex_top/synth/ktex_top.v"
def = "build/ktex_top/final.def"
gds = "build/ktex_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ktex_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktex_top_shift.sdc"]

# hardened partitions, from their own runs
[[macro]]
name = "ktex_lane"
lef = "build/ktex_lane/views/ktex_lane.lef"
gds = "build/ktex_lane/final.gds"
lib = { slow = "build/ktex_lane/views/ktex_lane_ss.lib", typical = "build/ktex_lane/views/ktex_lane_tt.lib", fast = "build/ktex_lane/views/ktex_lane_ff.lib" }

[[macro]]
name = "ktex_cmap"
lef = "build/ktex_cmap/views/ktex_cmap.lef"
gds = "build/ktex_cmap/final.gds"
lib = { slow = "build/ktex_cmap/views/ktex_cmap_ss.lib", typical = "build/ktex_cmap/views/ktex_cmap_tt.lib", fast = "build/ktex_cmap/views/ktex_cmap_ff.lib" }

# the analog team's sensor, a black box with our own views
[[macro]]
name = "tdsensor"
lef = "macros/tdsensor/tdsensor.lef"
lib = { slow = "macros/tdsensor/tdsensor_ss.lib", typical = "macros/tdsensor/tdsensor_tt.lib", fast = "macros/tdsensor/tdsensor_ff.lib" }
model = ["macros/tdsensor/tdsensor.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/sram/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Scan ports have no budget in the specification; a quarter of the period serves both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
