# Lane partition

export DESIGN_NAME = ktex_lane
export DESIGN_NICKNAME = ktex_lane
include flow/common/common.mk

# replay queue SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan: the width that puts the top's outline near 1.2:1 (plan,
# Floorplan), and the height that 56% utilization needs
export KTEX_WIDTH = 47.5
export MACRO_PLACEMENT_TCL = flow/ktex_lane/macros.tcl
export PRE_IO_PLACEMENT_TCL = flow/ktex_lane/pins.tcl

# spare cells
export KTEX_SPARE_REACH = 20
export KTEX_SPARE_ISLANDS = 10

# placement
export PLACE_DENSITY = 0.64

# Clock tree repair with 15 ps of hold margin. At the common 5 ps the lane
# met hold alone (+6.9 ps at FF), but flat timing of the top missed by
# 5.1 ps inside the lanes in shift mode, where the tree above them differs
# from the ideal clock pin of their own run. It costs about 800 buffers.
export HOLD_SLACK_MARGIN = 15
