# Lane partition

export DESIGN_NAME = ktex_lane
export DESIGN_NICKNAME = ktex_lane
include flow/common/common.mk

# replay queue SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan: about 51 x 114 um in the plan
export KTEX_ASPECT = 2.235
export MACRO_PLACEMENT_TCL = flow/ktex_lane/macros.tcl
export PRE_IO_PLACEMENT_TCL = flow/ktex_lane/pins.tcl

# placement
export PLACE_DENSITY = 0.64
