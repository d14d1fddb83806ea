# Top level: synthesis with the partitions and the sensor as black boxes,
# floorplan and placement on the partitions' abstracts, and the project's own
# layout checks of every level

OPENROAD ?= openroad
TOP_RESULTS := $(call orfs_results,ktex_top)
TOP_BOXES := ktex_lane ktex_cmap tdsensor
TOP_VIEWS := $(BUILD)/ktex_lane/views/ktex_lane.lef $(BUILD)/ktex_cmap/views/ktex_cmap.lef macros/tdsensor/tdsensor.lef
TOP_LIBS := $(foreach corner,ss ff,$(BUILD)/ktex_lane/views/ktex_lane_$(corner).lib \
  $(BUILD)/ktex_cmap/views/ktex_cmap_$(corner).lib macros/tdsensor/tdsensor_$(corner).lib)

# synthesis at the slow corner; the partitions come in by their slow views
$(BUILD)/ktex_top/stamps/synth: FORCE
	$(call content_stamp,$@,$(RTL_FILES) macros/tdsensor/tdsensor_stub.sv tools/synth.tcl constraints/ktex_top_func.sdc,$(RTL_FILES))

$(BUILD)/ktex_top/synth/ktex_top.v: $(BUILD)/ktex_top/stamps/synth
	rm -rf $(BUILD)/ktex_top/synth
	mkdir -p $(BUILD)/ktex_top/synth
	SYNTH_SOURCES="$(RTL_FILES) macros/tdsensor/tdsensor_stub.sv" SYNTH_BLACKBOXES="$(TOP_BOXES)" \
	  SYNTH_BOX_LIBS="$(filter %_ss.lib,$(TOP_LIBS))" THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_EXE) tools/synth.tcl ktex_top $(BUILD)/ktex_top/synth > $(BUILD)/ktex_top/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/ktex_top/synth/synth.log; exit 1; }
	@grep -q '^ *ktex_lane ' $@ || { echo "ktex_top.v: the partitions were not kept as black boxes"; exit 1; }

.PHONY: synth-ktex_top
synth-ktex_top: $(BUILD)/ktex_top/synth/ktex_top.v

# floorplan, partitions, sensor, pins and grid, with the scan swap
$(BUILD)/ktex_top/stamps/floorplan: $(BUILD)/ktex_top/synth/ktex_top.v $(TOP_VIEWS) FORCE
	$(call content_stamp,$@,$< $(TOP_VIEWS) $(TOP_LIBS) constraints/ktex_top_* flow/common/* flow/ktex_top/*,)

$(TOP_RESULTS)/2_floorplan.odb: $(BUILD)/ktex_top/stamps/floorplan
	rm -rf $(BUILD)/ktex_top/orfs
	mkdir -p $(TOP_RESULTS)
	cp $(BUILD)/ktex_top/synth/ktex_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/ktex_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,ktex_top) do-1_synth do-floorplan

.PHONY: floorplan-ktex_top
floorplan-ktex_top: $(TOP_RESULTS)/2_floorplan.odb

# global and detailed placement, repair at the slow corner, figures and picture
$(BUILD)/ktex_top/placed.def: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs,ktex_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	$(call orfs,ktex_top) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_7_report KTEX_DEF=$@
	$(call orfs,ktex_top) run RUN_SCRIPT=flow/ktex_top/report_ports.tcl RUN_LOG_NAME_STEM=3_8_ports \
	  KTEX_REPORT=$(BUILD)/ktex_top/port_slack.txt
	cd $(BUILD)/ktex_top && QT_QPA_PLATFORM=offscreen KTEX_LEFS="$(abspath $(TOP_VIEWS))" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/flow/ktex_top/picture.tcl > picture.log 2>&1 || tail -5 picture.log

.PHONY: place-ktex_top
place-ktex_top: $(BUILD)/ktex_top/placed.def

# the project's own checks
check_lefs_ktex_lane := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
check_lefs_ktex_cmap := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
check_lefs_ktex_top := $(TOP_VIEWS)
LEVELS := ktex_lane ktex_cmap ktex_top

.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level))
$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%:
	CHECK_LEVEL=$* CHECK_DEF=$(BUILD)/$*/placed.def CHECK_LEFS="$(check_lefs_$*)" FLOW_HOME=$(FLOW_HOME) \
	  CHECK_PARTITION_DEFS="$(if $(filter ktex_top,$*),$(foreach level,$(PARTITIONS),$(level)=$(BUILD)/$(level)/placed.def))" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-slvt
check-slvt:
	python3 scripts/check_slvt.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)

# On the routed partitions once they exist; the placed ones until then
PARTITION_DEF ?= placed.def
.PHONY: check-utilization
check-utilization:
	for level in $(PARTITIONS); do \
	  CHECK_LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/$(PARTITION_DEF) FLOW_HOME=$(FLOW_HOME) \
	    CHECK_LEFS="$(check_lefs_ktex_lane) $(check_lefs_ktex_cmap)" \
	    $(OPENROAD) -no_splash -exit scripts/check_utilization.tcl || exit 1; \
	done

.PHONY: check-sram-power
check-sram-power:
	python3 scripts/check_sram_power.py $(foreach level,$(PARTITIONS),$(BUILD)/signoff/$(level)/power/instances.tsv)

.PHONY: layout-checks
layout-checks: $(foreach level,$(LEVELS),check-floorplan-$(level)) check-slvt check-utilization check-sram-power
