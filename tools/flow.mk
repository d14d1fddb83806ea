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
PARTITIONS := ktex_lane ktex_cmap
comma := ,

SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
PICTURE_EXE := openroad
EQUIVALENCE_EXE := eqcheck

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
rtl_copy = $(addprefix $(BUILD)/$(1)/synth/rtl/,$(notdir $(RTL_FILES)))

# The cmap's lane windows follow the lane's outline.
floorplan_inputs_ktex_cmap = $(wildcard $(BUILD)/ktex_lane/views/ktex_lane.lef)

define partition_rules

# synthesis at the slow corner
$(BUILD)/$(1)/stamps/synth: FORCE
	$$(call content_stamp,$$@,$$(RTL_FILES) tools/synth.tcl constraints/$(1)_func.sdc constraints/$(1)_common.tcl,$$(RTL_FILES))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth/rtl
	cp $$(RTL_FILES) $(BUILD)/$(1)/synth/rtl/
	SYNTH_SOURCES="$$(call rtl_copy,$(1))" THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_EXE) tools/synth.tcl $(1) $(BUILD)/$(1)/synth > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(BUILD)/$(1)/synth/synth.log || true
	flow/common/vt_share.sh $(BUILD)/$(1)/synth/$(1).v

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# floorplan, macros, taps and grid, with the scan swap
$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call content_stamp,$$@,$$< constraints/$(1)_* flow/common/* flow/$(1)/* $$(floorplan_inputs_$(1)),)

$(call orfs_results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(call orfs_results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call orfs_results,$(1))/1_2_yosys.v
	cp constraints/$(1)_func.sdc $(call orfs_results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan

.PHONY: floorplan-$(1)
floorplan-$(1): $(call orfs_results,$(1))/2_floorplan.odb

# global placement, and the checks of CI in each mode
$(call orfs_results,$(1))/3_3_place_gp.odb: $(call orfs_results,$(1))/2_floorplan.odb
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/$(1)/checks.ok: $(call orfs_results,$(1))/3_3_place_gp.odb
	rm -f $$@
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/checks.tcl RUN_LOG_NAME_STEM=3_3_checks_func KTEX_MODE=func
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/checks.tcl RUN_LOG_NAME_STEM=3_3_checks_shift KTEX_MODE=shift
	touch $$@

.PHONY: global-place-$(1)
global-place-$(1): $(BUILD)/$(1)/checks.ok

# Detailed placement and setup repair at the slow corner. The repaired
# database is the stock flow's 3_place.odb, from which its clock tree
# stage starts.
$(BUILD)/$(1)/placed.def: $(call orfs_results,$(1))/3_3_place_gp.odb
	$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(call orfs_results,$(1))/3_6_place_repair.odb $(call orfs_results,$(1))/3_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_7_report KTEX_DEF=$(BUILD)/$(1)/placed.def
	cd $(BUILD)/$(1) && QT_QPA_PLATFORM=offscreen KTEX_LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) \
	  $(PICTURE_EXE) -no_splash -exit $(CURDIR)/flow/common/picture.tcl > picture.log 2>&1 || tail -5 picture.log

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/placed.def

# abstracts: LEF and one Liberty view for each corner, each in a session of its own
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/placed.def
	mkdir -p $(BUILD)/$(1)/views
	for corner in slow typical fast; do \
	  $$(call orfs,$(1)) run RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=3_8_views_$$$$corner \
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
# swapped, taps left out) with the RTL. eqcheck refuses paths through links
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
	  -o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/in/ref.found $(call rtl_copy,ktex_lane)
	grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(EQUIVALENCE_DIR)/in/ref.found || true
	cp $(call orfs_results,ktex_lane)/3_3_place_gp.v $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(BUILD)/ktex_lane/synth/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(LANE_LIBS)))|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck_lane.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; exit $$status
