# Tool invocations of the flow: synthesis (gatesyn), layout (laypnr driving
# OpenROAD-flow-scripts), pictures (openroad) and equivalence (eqcheck).
# Included by the root Makefile; settings live in flow/ and constraints/.

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
# build is a link into the machine's cache, whose folder may not exist yet
$(shell test -L $(BUILD) && mkdir -p "$$(readlink -f $(BUILD))")
RTL_FILES ?= rtl/ktex_pkg.sv $(filter-out rtl/ktex_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Each partition synthesizes only its own sources, so that an edit elsewhere
# does not rebuild it.
RTL_FILES_ktex_lane := rtl/ktex_pkg.sv $(sort $(wildcard rtl/ktex_lane*.sv)) rtl/ktex_rf_128x64.sv rtl/ktex_clock_gate.sv
RTL_FILES_ktex_cmap := rtl/ktex_pkg.sv $(sort $(wildcard rtl/ktex_cmap*.sv)) rtl/ktex_sram_256x64.sv \
  rtl/ktex_sram_256x32.sv rtl/ktex_clock_gate.sv
PARTITIONS := ktex_lane ktex_cmap
comma := ,

SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
PICTURE_EXE := openroad
EQUIVALENCE_EXE := eqcheck
SIM_EXE := poppy

# $(call simulate,FILE_LIST,TOP): the simulator, four-state, run at once
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads 4

# $(call simulate_cached,FILE_LIST,TOP,DIR): the same, keeping the compiled
# design in DIR for the runs after the first. Fill DIR with one run before
# starting others beside it, so that they do not all compile at once.
simulate_cached = $(call simulate,$(1),$(2)) --cache $(3)

.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,FILES,TEXT) rewrites STAMP only when the files'
# content or the text changes, so that a stage reruns on content alone.
define content_stamp
@mkdir -p $(dir $(1))
@{ cat $(2) | sha256sum; echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# The stock flow of OpenROAD-flow-scripts for one level, run by laypnr. The
# platform overwrites DONT_USE_CELLS, so a partition's own list goes on the
# command line.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs KTEX_BUILD=$(BUILD) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
  $(if $(filter $(1),$(PARTITIONS)),DONT_USE_CELLS='$$(KTEX_DONT_USE)')

orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# Synthesis reads a copy of the RTL, which the equivalence check reads too,
# so that both see the same text while the RTL is being edited.
rtl_copy = $(addprefix $(BUILD)/$(1)/synth/rtl/,$(notdir $(RTL_FILES_$(1))))

# What each stage reads beyond the stage before it. The cmap's lane windows
# and sensor blockage follow the lane's outline, of which only the size counts.
floorplan_inputs = constraints/$(1)_* flow/common/common.mk flow/common/pre_floorplan.tcl \
  flow/common/dont_use.tcl flow/common/outline.tcl flow/common/scan_swap.tcl flow/common/keep_out.tcl \
  flow/common/channel.tcl flow/common/macro_util.tcl flow/common/taps.tcl flow/common/pdn.tcl flow/common/spares.tcl \
  flow/$(1)/config.mk flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl
floorplan_text_ktex_cmap = $(shell grep -m1 -h SIZE $(BUILD)/ktex_lane/views/ktex_lane.lef 2>/dev/null)
floorplan_after_ktex_cmap = $(BUILD)/ktex_lane/views/ktex_lane.lef
global_place_inputs = flow/$(1)/pins.tcl flow/common/post_global_place.tcl flow/common/scan_stitch.tcl flow/common/port_buffers.tcl
place_inputs = flow/common/repair_place.tcl flow/common/report_place.tcl
cts_inputs = flow/common/cts.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl
route_inputs = flow/common/route.mk
eco_inputs = flow/common/eco.tcl
final_inputs = flow/common/route.mk flow/common/report_final.tcl flow/common/picture.tcl
views_inputs = flow/common/views.tcl

define partition_rules

# synthesis at the slow corner
$(BUILD)/$(1)/stamps/synth: FORCE
	$$(call content_stamp,$$@,$$(RTL_FILES_$(1)) tools/synth.tcl constraints/$(1)_func.sdc constraints/$(1)_common.tcl,$$(RTL_FILES_$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth/rtl
	cp $$(RTL_FILES_$(1)) $(BUILD)/$(1)/synth/rtl/
	SYNTH_SOURCES="$$(call rtl_copy,$(1))" THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_EXE) tools/synth.tcl $(1) $(BUILD)/$(1)/synth > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(BUILD)/$(1)/synth/synth.log || true
	flow/common/vt_share.sh $(BUILD)/$(1)/synth/$(1).v

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# floorplan, macros, taps and grid, with the scan swap
$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth/$(1).v $(floorplan_after_$(1)) FORCE
	$$(call content_stamp,$$@,$$< $$(call floorplan_inputs,$(1)),$$(floorplan_text_$(1)))

$(call orfs_results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(call orfs_results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call orfs_results,$(1))/1_2_yosys.v
	cp constraints/$(1)_func.sdc $(call orfs_results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan

.PHONY: floorplan-$(1)
floorplan-$(1): $(call orfs_results,$(1))/2_floorplan.odb

# global placement and the scan chains, and the checks of CI in each mode
$(BUILD)/$(1)/stamps/global-place: $(call orfs_results,$(1))/2_floorplan.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/floorplan $$(call global_place_inputs,$(1)),)

$(call orfs_results,$(1))/3_3_place_gp.odb: $(BUILD)/$(1)/stamps/global-place
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/$(1)/checks.ok: $(call orfs_results,$(1))/3_3_place_gp.odb flow/common/checks.tcl
	rm -f $$@
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/checks.tcl RUN_LOG_NAME_STEM=3_3_checks_func KTEX_MODE=func
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/checks.tcl RUN_LOG_NAME_STEM=3_3_checks_shift KTEX_MODE=shift
	touch $$@

.PHONY: global-place-$(1)
global-place-$(1): $(BUILD)/$(1)/checks.ok

# Detailed placement and setup repair at the slow corner. The repaired
# database is the stock flow's 3_place.odb, from which its clock tree
# stage starts.
$(BUILD)/$(1)/stamps/place: $(call orfs_results,$(1))/3_3_place_gp.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/global-place $$(call place_inputs,$(1)),)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/stamps/place
	$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(call orfs_results,$(1))/3_6_place_repair.odb $(call orfs_results,$(1))/3_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_7_report KTEX_DEF=$(BUILD)/$(1)/placed.def
	cd $(BUILD)/$(1) && QT_QPA_PLATFORM=offscreen KTEX_DEF=placed.def KTEX_PICTURE=$(1).png FLOW_HOME=$(FLOW_HOME) \
	  $(PICTURE_EXE) -no_splash -exit $(CURDIR)/flow/common/picture.tcl > picture.log 2>&1 || tail -5 picture.log

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/placed.def

# clock tree, then setup and hold repair at both corners
$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/placed.def FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/place $$(call cts_inputs,$(1)),)

$(call orfs_results,$(1))/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call orfs,$(1)) do-4_1_cts do-4_cts

.PHONY: cts-$(1)
cts-$(1): $(call orfs_results,$(1))/4_cts.odb

# global route with repair, then detailed route and filler cells
$(BUILD)/$(1)/stamps/grt: $(call orfs_results,$(1))/4_cts.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/cts $$(call route_inputs,$(1)),)

$(call orfs_results,$(1))/5_1_grt.odb: $(BUILD)/$(1)/stamps/grt
	$$(call orfs,$(1)) do-5_1_grt

.PHONY: grt-$(1)
grt-$(1): $(call orfs_results,$(1))/5_1_grt.odb

$(BUILD)/$(1)/stamps/route: $(call orfs_results,$(1))/5_1_grt.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/grt,)

$(call orfs_results,$(1))/5_2_route.odb: $(BUILD)/$(1)/stamps/route
	$$(call orfs,$(1)) do-5_2_route

.PHONY: route-$(1)
route-$(1): $(call orfs_results,$(1))/5_2_route.odb

# ECO: timing repair on the extracted wires of the routed layout, then the
# filler cells
$(BUILD)/$(1)/stamps/eco: $(call orfs_results,$(1))/5_2_route.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/route $(eco_inputs),)

$(call orfs_results,$(1))/5_route.odb: $(BUILD)/$(1)/stamps/eco
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	$$(call orfs,$(1)) do-5_route do-5_route.sdc

.PHONY: eco-$(1)
eco-$(1): $(call orfs_results,$(1))/5_route.odb

# Final database, extraction, DEF, routed netlist and GDS. The GDS merge
# reads the DEF that laypnr writes, since openroad can't read its database.
$(BUILD)/$(1)/stamps/final: $(call orfs_results,$(1))/5_route.odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/eco $$(call final_inputs,$(1)),)

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/stamps/final
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(call orfs_results,$(1))/6_final.def $(BUILD)/$(1)/final.def.new
	cp $(call orfs_results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call orfs_results,$(1))/6_final.v $(BUILD)/$(1)/final.v
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/report_final.tcl RUN_LOG_NAME_STEM=6_7_report \
	  KTEX_FIGURES=$(BUILD)/$(1)/final_figures.txt KTEX_PATHS=$(BUILD)/$(1)/final_paths.txt
	cd $(BUILD)/$(1) && QT_QPA_PLATFORM=offscreen KTEX_DEF=final.def.new KTEX_PICTURE=$(1)_routed.png FLOW_HOME=$(FLOW_HOME) \
	  $(PICTURE_EXE) -no_splash -exit $(CURDIR)/flow/common/picture.tcl > picture_routed.log 2>&1 || tail -5 picture_routed.log
	mv $(BUILD)/$(1)/final.def.new $$@

.PHONY: final-$(1)
final-$(1): $(BUILD)/$(1)/final.def

# abstracts of the routed partition: LEF and one Liberty view for each
# corner, each in a session of its own
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/final.def FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/final $$(call views_inputs,$(1)),)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views
	mkdir -p $(BUILD)/$(1)/views
	for corner in slow typical fast; do \
	  $$(call orfs,$(1)) run RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=6_8_views_$$$$corner \
	    KTEX_VIEWS=$(BUILD)/$(1)/views KTEX_CORNER=$$$$corner || exit 1; \
	done

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views/$(1).lef

endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# CI: the lane through global placement, with its checks
.PHONY: ci-flow
ci-flow: global-place-ktex_lane

# Equivalence of the lane's netlist after global placement (scan flops
# swapped and stitched, taps left out) with the RTL, in functional mode and
# without the scan outputs, which the RTL ties low. eqcheck refuses paths through links
# and inputs in its working folder, so it runs in the build's real folder
# with its inputs one folder below. An x of the RTL stays free (golden_x), so
# the netlist must agree whatever value it takes; the findings only list them.
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
LANE_LIBS := $(SLOW_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQUIVALENCE_DIR = $(realpath $(BUILD)/ktex_lane)/eqcheck

.PHONY: equiv-lane
equiv-lane: global-place-ktex_lane
	test -n "$(realpath $(BUILD)/ktex_lane)"
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH_EXE) ref --top ktex_lane $(addprefix --lib ,$(LANE_LIBS)) \
	  --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/in/ref.found \
	  $(call rtl_copy,ktex_lane)
	grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(EQUIVALENCE_DIR)/in/ref.found || true
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
	  $(call orfs_results,ktex_lane)/3_3_place_gp.v > $(EQUIVALENCE_DIR)/in/net.v
	grep -q 'wire \[3:0\] scan_out;' $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(BUILD)/ktex_lane/synth/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(LANE_LIBS)))|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck_lane.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; exit $$status
