include = "signoff/ktex_top.limits.toml"
design = "designs/ktex_top_eco13.json"
patience = 4

# The patched RTL synthesized again, and the ECO's layout
[files]
synth = "build/ktex_top_eco13/synth/ktex_top.v"
def = "build/ktex_top_eco13/final.def"
gds = "build/ktex_top_eco13/final.gds"

# A metal-only change of release 1.2's routed top, which the frozen flow
# rebuilds and make compares with release 1.2's digests
[frozen]
start = "build/ktex_top/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]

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

# AHB-Lite: registers are 32-bit words, so the byte address and size are not read (interface specification, Configuration and registers)
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]",
  "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave answers word transfers only and ignores hsize; htrans[0] only tells SEQ from NONSEQ, which the slave treats alike; no register has a writable field above bit 15"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer is answered OKAY (interface specification, Configuration and registers)"

# crossings between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.acknowledge", "u_config_crossing.request", "u_counter_crossing.acknowledge", "u_counter_crossing.request", "u_reading_crossing.acknowledge", "u_reading_crossing.request", "u_sensor_config_crossing.acknowledge", "u_sensor_config_crossing.request"]
reason = "request and acknowledge of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_data", "u_counter_crossing.held_data", "u_reading_crossing.held_data", "u_sensor_config_crossing.held_data"]
reason = "data held stable by the source while its request is up, loaded by the far side only from the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.running", "u_sns_reset.running"]
reason = "the core's and the sensor domain's running state, into two-flop synchronizers of the fabric domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fab_n", "rst_sns_n"]
reason = "each raw reset enters its domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["u_cmap.fill_req_data"]
reason = "the bits that the cmap ties to 0 have no timing arc in its view, so they look asynchronous; the others are clocked by clk_core"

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

# deliberate faults of the own checks, on the released top
[[fault]]
name = "fill_valid_no_reset"
patch = "tests/cases/faults/fill_valid_no_reset.patch"
command = "make four-state"
says = "four-state reset: FAIL"

# The patch cuts the shift clock's period, so the fault is judged in shift
# mode at SS.
[[fault]]
name = "shift_period_cut"
patch = "tests/cases/faults/shift_period_cut.patch"
command = "make flat-timing-shift-slow"
says = "flat timing of ktex_top (shift, slow): FAIL"
needs = ["build/ktex_top_eco13/final.v", "build/ktex_lane/final.v", "build/ktex_cmap/final.v",
  "build/results/ktex_top_eco13/SS.spef", "build/results/ktex_lane/SS.spef",
  "build/results/ktex_cmap/SS.spef"]
release = true

[[fault]]
name = "cell_in_sensor_halo"
build = "python3 tests/cases/faults/cell_in_sensor_halo.py build/ktex_top_eco13/final.def"
command = "make check-floorplan-ktex_top"
says = "lies in the halo of u_sensor"
needs = ["build/ktex_top_eco13/final.def", "build/ktex_top_eco13/eco_changes.tsv",
  "build/ktex_lane/final.def", "build/ktex_cmap/final.def"]
release = true

# An ECO that moves a cell, even by one site, is no longer metal only.
[[fault]]
name = "eco_moves_a_spare"
build = "python3 tests/cases/faults/eco_moves_a_spare.py build/ktex_top_eco13/final.def"
fails = "frozen"
needs = ["build/ktex_top_eco13/final.def", "build/ktex_top/final.def"]

# committed views of the released top, compared with the ones built from its layout
[[rebuilt]]
committed = "views/eco13/ktex_top.lef"
built = "build/views/eco13/ktex_top.lef"

[[rebuilt]]
committed = "views/eco13/ktex_top_*.lib"
built = "build/views/eco13/ktex_top_*.lib"
