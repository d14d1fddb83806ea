# Decoder and cache partition

export DESIGN_NAME = ktex_cmap
export DESIGN_NICKNAME = ktex_cmap
include flow/common/common.mk

# data and tag SRAMs of the four banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan: the width of the top's row of lanes less its west region, and
# the height that 56% utilization needs (plan, Floorplan)
export KTEX_WIDTH = 194.35
export MACRO_PLACEMENT_TCL = flow/ktex_cmap/macros.tcl
export PRE_IO_PLACEMENT_TCL = flow/ktex_cmap/pins.tcl

# spare cells
export KTEX_SPARE_REACH = 20
export KTEX_SPARE_ISLANDS = 36

# placement
export PLACE_DENSITY = 0.64
export KTEX_M5_PITCH = 2.7

# Clock tree repair with 10 ps of hold margin. At the common 5 ps the routed
# cmap kept 2.5 ps of hold at FF by the router's extraction but missed by
# 0.4 ps in sign-off (lane0_rel_mshr[2] into its channel's release register).
export HOLD_SLACK_MARGIN = 10
