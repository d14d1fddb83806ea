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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
