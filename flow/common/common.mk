# Settings common to the partitions, by stage of the flow

export PLATFORM = asap7
export FLOW_VARIANT = base
export SDC_FILE = constraints/$(DESIGN_NAME)_func.sdc
export SYNTH_NETLIST_FILES = $(KTEX_BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v

# libraries: every Vt, timed and repaired at the slow and the fast corner
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells barred from the layout's own repairs: the platform's weak cells, flops
# without a scan twin, and clock gates beyond those of the wrappers.
KTEX_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# Floorplan. The outline holds the netlist's cells, as scan twins, at 56% of
# the core less macros and halos, once grown by what port buffers, taps and
# repair added in the first placements (5% in the lane, 8% in the cmap).
export KTEX_UTILIZATION = 0.56
export KTEX_GROWTH = 1.06
export KTEX_CORE_MARGIN = 1.08
export KTEX_MACRO_HALO = 2.0
export PRE_FLOORPLAN_TCL = flow/common/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = flow/$(DESIGN_NAME)/floorplan.tcl
export MACRO_ROWS_HALO_X = $(KTEX_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(KTEX_MACRO_HALO)
export TAPCELL_TCL = flow/common/taps.tcl
export PDN_TCL = flow/common/pdn.tcl

# Spare cell islands after the grid (plan, Spare cells): one island's cells
# and copies, without the Vt suffix
export POST_PDN_TCL = flow/common/spares.tcl
export KTEX_SPARE_CLOCK = clk_core
export KTEX_SPARE_MIX = TIEHIx1 1 TIELOx1 1 INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 DFFHQNx1 2 DFFASRHQNx1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement, with the scan chains stitched after global placement
export POST_GLOBAL_PLACE_TCL = flow/common/post_global_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

include flow/common/cts.mk
include flow/common/route.mk
