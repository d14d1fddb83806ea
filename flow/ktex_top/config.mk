# Top level

export DESIGN_NAME = ktex_top
export DESIGN_NICKNAME = ktex_top
include flow/common/common.mk

# partitions and sensor, as macros with their own views
LANE_VIEWS ?= $(KTEX_BUILD)/ktex_lane/views
CMAP_VIEWS ?= $(KTEX_BUILD)/ktex_cmap/views
SENSOR_VIEWS ?= macros/tdsensor
export ADDITIONAL_LEFS = $(LANE_VIEWS)/ktex_lane.lef $(CMAP_VIEWS)/ktex_cmap.lef $(SENSOR_VIEWS)/tdsensor.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/ktex_lane_ss.lib $(CMAP_VIEWS)/ktex_cmap_ss.lib $(SENSOR_VIEWS)/tdsensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/ktex_lane_ff.lib $(CMAP_VIEWS)/ktex_cmap_ff.lib $(SENSOR_VIEWS)/tdsensor_ff.lib

# floorplan: the outline, partitions, sensor and pins all follow from the
# partitions' abstracts
export PRE_FLOORPLAN_TCL = flow/ktex_top/outline.tcl
export FOOTPRINT_TCL = flow/ktex_top/pins.tcl
export POST_FLOORPLAN_TCL = flow/ktex_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/ktex_top/macros.tcl
export MACRO_PLACE_HALO = 1 1
export KTEX_MACRO_HALO = 1.0
export TAPCELL_TCL = flow/ktex_top/tapcell.tcl
export PDN_TCL = flow/ktex_top/pdn.tcl
export POST_PDN_TCL = flow/ktex_top/post_pdn.tcl

# Spare cells: islands with more flops for the register file's fields and
# status bits over the top's own logic, and islands of gates in the port rows
export KTEX_SPARE_ISLANDS = 4
export KTEX_SPARE_MIX = TIEHIx1 1 TIELOx1 1 INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 DFFHQNx1 3 DFFASRHQNx1 2
export KTEX_SPARE_PORT_ISLANDS = 2
export KTEX_SPARE_PORT_MIX = TIELOx1 1 INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1
export KTEX_SPARE_REACH = 90
export KTEX_SPARE_MIX = TIEHIx1 1 TIELOx1 1 INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 DFFHQNx1 3 DFFASRHQNx1 2

# placement, with the top's own scan chains after global placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/ktex_top/post_global_place.tcl

# clock trees, then each partition's clock delay ahead of the repair
export POST_CTS_TCL = flow/ktex_top/post_cts.tcl

# routing: the partitions end at M6, the top at M7, and M8 and M9 carry power
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = tools/noise_cures.tcl

# GDS: the partitions' own layouts go in whole. The sensor has none, nor have
# the SRAMs inside the partitions.
export ADDITIONAL_GDS = $(abspath $(KTEX_BUILD)/ktex_lane/final.gds $(KTEX_BUILD)/ktex_cmap/final.gds)
export GDS_ALLOW_EMPTY = fake.*|tdsensor
export PRE_FINAL_REPORT_TCL = flow/ktex_top/final_rc.tcl
