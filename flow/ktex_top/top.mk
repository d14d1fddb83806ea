# Top level: synthesis with the partitions and the sensor as black boxes,
# layout on the routed partitions' abstracts to a GDS merged with theirs, and
# the project's own layout checks of every level

OPENROAD ?= openroad
TOP_RESULTS := $(call orfs_results,ktex_top)
TOP_BOXES := ktex_lane ktex_cmap tdsensor
TOP_VIEWS := $(BUILD)/ktex_lane/views/ktex_lane.lef $(BUILD)/ktex_cmap/views/ktex_cmap.lef macros/tdsensor/tdsensor.lef
TOP_LIBS := $(foreach corner,ss ff,$(BUILD)/ktex_lane/views/ktex_lane_$(corner).lib \
  $(BUILD)/ktex_cmap/views/ktex_cmap_$(corner).lib macros/tdsensor/tdsensor_$(corner).lib)

# synthesis at the slow corner; the partitions come in by their slow views
$(BUILD)/ktex_top/stamps/synth: FORCE
	$(call content_stamp,$@,$(RTL_FILES) macros/tdsensor/tdsensor_stub.sv $(filter %_ss.lib,$(TOP_LIBS)) tools/synth.tcl constraints/ktex_top_func.sdc,$(RTL_FILES))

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

# The top's stages run the stock flow like the partitions', with the same
# barred cells for its repairs.
top_orfs = $(call orfs,ktex_top) DONT_USE_CELLS='$$(KTEX_DONT_USE)'
TOP_PICTURE = cd $(BUILD)/ktex_top && QT_QPA_PLATFORM=offscreen KTEX_LEFS="$(abspath $(TOP_VIEWS))" FLOW_HOME=$(FLOW_HOME)
TOP_GDS := $(BUILD)/ktex_lane/final.gds $(BUILD)/ktex_cmap/final.gds
top_floorplan_inputs := constraints/ktex_top_* flow/common/common.mk flow/common/cts.mk flow/common/route.mk \
  flow/common/scan_swap.tcl flow/common/channel.tcl flow/common/spares.tcl \
  $(addprefix flow/ktex_top/,config.mk geometry.tcl outline.tcl pins.tcl floorplan.tcl macros.tcl tapcell.tcl pdn.tcl post_pdn.tcl supply_pins.tcl pin_clearance.tcl)
top_global_place_inputs := flow/ktex_top/post_global_place.tcl flow/ktex_top/scan_stitch.tcl flow/common/port_buffers.tcl \
  flow/ktex_top/tap_ready_buffers.tcl
top_place_inputs := flow/common/repair_place.tcl flow/common/dont_use.tcl flow/common/report_place.tcl \
  flow/ktex_top/report_ports.tcl flow/ktex_top/picture.tcl
top_cts_inputs := flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/ktex_top/post_cts.tcl flow/ktex_top/repair_shift.tcl \
  flow/common/port_buffers.tcl flow/ktex_top/tap_ready_buffers.tcl
top_final_inputs := flow/ktex_top/final_rc.tcl flow/common/report_final.tcl $(TOP_GDS)

# floorplan, partitions, sensor, pins and grid, with the scan swap
$(BUILD)/ktex_top/stamps/floorplan: $(BUILD)/ktex_top/synth/ktex_top.v $(TOP_VIEWS) FORCE
	$(call content_stamp,$@,$< $(TOP_VIEWS) $(TOP_LIBS) $(top_floorplan_inputs),)

$(TOP_RESULTS)/2_floorplan.odb: $(BUILD)/ktex_top/stamps/floorplan
	rm -rf $(BUILD)/ktex_top/orfs
	mkdir -p $(TOP_RESULTS)
	cp $(BUILD)/ktex_top/synth/ktex_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/ktex_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_orfs) do-1_synth do-floorplan

.PHONY: floorplan-ktex_top
floorplan-ktex_top: $(TOP_RESULTS)/2_floorplan.odb

# global placement, then the top's scan chains and port buffers
$(BUILD)/ktex_top/stamps/global-place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/floorplan $(top_global_place_inputs),)

$(TOP_RESULTS)/3_3_place_gp.odb: $(BUILD)/ktex_top/stamps/global-place
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: global-place-ktex_top
global-place-ktex_top: $(TOP_RESULTS)/3_3_place_gp.odb

# detailed placement and setup repair at the slow corner, figures and picture
$(BUILD)/ktex_top/stamps/place: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/global-place $(top_place_inputs),)

$(BUILD)/ktex_top/placed.def: $(BUILD)/ktex_top/stamps/place
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(top_orfs) run RUN_SCRIPT=flow/common/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(TOP_RESULTS)/3_6_place_repair.odb $(TOP_RESULTS)/3_place.odb
	$(top_orfs) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_7_report KTEX_DEF=$@
	$(top_orfs) run RUN_SCRIPT=flow/ktex_top/report_ports.tcl RUN_LOG_NAME_STEM=3_8_ports \
	  KTEX_REPORT=$(BUILD)/ktex_top/port_slack.txt
	$(TOP_PICTURE) KTEX_DEF=placed.def KTEX_PICTURE=ktex_top.png \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/flow/ktex_top/picture.tcl > picture.log 2>&1 || tail -5 picture.log

.PHONY: place-ktex_top
place-ktex_top: $(BUILD)/ktex_top/placed.def

# clock trees, then setup and hold repair at both corners, and hold in shift
$(BUILD)/ktex_top/stamps/cts: $(BUILD)/ktex_top/placed.def FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/place $(top_cts_inputs),)

$(TOP_RESULTS)/4_cts.odb: $(BUILD)/ktex_top/stamps/cts
	$(top_orfs) do-4_1_cts do-4_cts
	$(top_orfs) run RUN_SCRIPT=flow/ktex_top/repair_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	cp $(TOP_RESULTS)/4_2_cts_shift.odb $(TOP_RESULTS)/4_cts.odb

.PHONY: cts-ktex_top
cts-ktex_top: $(TOP_RESULTS)/4_cts.odb

# global route with repair, detailed route and filler cells
$(BUILD)/ktex_top/stamps/route: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/cts tools/noise_cures.tcl,)

$(TOP_RESULTS)/5_route.odb: $(BUILD)/ktex_top/stamps/route
	$(top_orfs) do-5_1_grt
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route-ktex_top
route-ktex_top: $(TOP_RESULTS)/5_route.odb

# Final database, DEF, routed netlist and the GDS, merged with the
# partitions' own. The sensor has no layout of its own, nor have the SRAMs
# inside the partitions.
$(BUILD)/ktex_top/stamps/final: $(TOP_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/route $(top_final_inputs),)

$(BUILD)/ktex_top/final.def: $(BUILD)/ktex_top/stamps/final
	$(top_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.def $(BUILD)/ktex_top/final.def.new
	cp $(TOP_RESULTS)/6_final.gds $(BUILD)/ktex_top/final.gds
	cp $(TOP_RESULTS)/6_final.v $(BUILD)/ktex_top/final.v
	$(top_orfs) run RUN_SCRIPT=flow/common/report_final.tcl RUN_LOG_NAME_STEM=6_7_report \
	  KTEX_FIGURES=$(BUILD)/ktex_top/final_figures.txt KTEX_PATHS=$(BUILD)/ktex_top/final_paths.txt
	$(TOP_PICTURE) KTEX_DEF=final.def.new KTEX_PICTURE=ktex_top_routed.png \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/flow/ktex_top/picture.tcl > picture_routed.log 2>&1 || tail -5 picture_routed.log
	mv $(BUILD)/ktex_top/final.def.new $@

.PHONY: final-ktex_top
final-ktex_top: $(BUILD)/ktex_top/final.def

# Abstracts of the routed top: LEF and one Liberty view for each corner, each
# in a session of its own and with the partitions' views of that corner
TOP_CORNER_LIBS := $(foreach corner,ss tt ff,$(BUILD)/ktex_lane/views/ktex_lane_$(corner).lib \
  $(BUILD)/ktex_cmap/views/ktex_cmap_$(corner).lib macros/tdsensor/tdsensor_$(corner).lib)

$(BUILD)/ktex_top/stamps/views: $(BUILD)/ktex_top/final.def FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/final flow/ktex_top/views.tcl $(TOP_CORNER_LIBS),)

$(BUILD)/ktex_top/views/ktex_top.lef: $(BUILD)/ktex_top/stamps/views
	mkdir -p $(BUILD)/ktex_top/views
	for corner in slow typical fast; do \
	  $(top_orfs) run RUN_SCRIPT=flow/ktex_top/views.tcl RUN_LOG_NAME_STEM=6_8_views_$$corner \
	    KTEX_VIEWS=$(BUILD)/ktex_top/views KTEX_CORNER=$$corner || exit 1; \
	done

.PHONY: views-ktex_top
views-ktex_top: $(BUILD)/ktex_top/views/ktex_top.lef

# the project's own checks
check_lefs_ktex_lane := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
check_lefs_ktex_cmap := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
check_lefs_ktex_top := $(TOP_VIEWS)
LEVELS := ktex_lane ktex_cmap ktex_top

# Each level's routed layout once it exists, its placed one until then. The
# top's routed layout is the released one (TOP_LAYOUT).
level_layout = $(if $(filter ktex_top,$(1)),$(TOP_LAYOUT),$(BUILD)/$(1))
layout_def = $(firstword $(wildcard $(call level_layout,$(1))/final.def) $(BUILD)/$(1)/placed.def)

# A partition's floorplan is checked as placed, since fill cells would count
# in its density, and the top's as routed, so that fill in a channel or in
# the sensor's halo is seen.
floorplan_def = $(if $(filter ktex_top,$(1)),$(call layout_def,$(1)),$(BUILD)/$(1)/placed.def)

.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level))
$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%:
	CHECK_LEVEL=$* CHECK_DEF=$(call floorplan_def,$*) CHECK_LEFS="$(check_lefs_$*)" FLOW_HOME=$(FLOW_HOME) \
	  CHECK_USED_SPARES="$(if $(filter ktex_top,$*),$(wildcard $(TOP_LAYOUT)/eco_changes.tsv))" \
	  CHECK_PARTITION_DEFS="$(if $(filter ktex_top,$*),$(foreach level,$(PARTITIONS),$(level)=$(call layout_def,$(level))))" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# Bad inputs of the spare cell checks: the lane's placed layout with one
# island removed, and with one moved into an SRAM's halo
.PHONY: check-spares-bad
check-spares-bad: place-ktex_lane
	mkdir -p $(CHECKS)/spares
	for fault in remove move; do \
	  python3 scripts/spare_faults.py $$fault --def $(BUILD)/ktex_lane/placed.def --out $(CHECKS)/spares/$$fault.def || exit 1; \
	  CHECK_LEVEL=ktex_lane CHECK_DEF=$(CHECKS)/spares/$$fault.def CHECK_LEFS="$(check_lefs_ktex_lane)" FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/spares/$$fault.log 2>&1; status=$$?; \
	  case $$fault in remove) says="[0-9]* spare islands and 0 in port rows, the flow places";; move) says="spare_03_.* lies in .* halo";; esac; \
	  if [ $$status -ne 0 ] && grep -q "^FAULT: $$says" $(CHECKS)/spares/$$fault.log; then \
	    echo "spare check, island $$fault: caught (exit $$status)"; \
	  else \
	    tail -5 $(CHECKS)/spares/$$fault.log; echo "spare check, island $$fault: not caught (exit $$status)"; exit 1; \
	  fi; \
	done

.PHONY: check-slvt
check-slvt:
	python3 scripts/check_slvt.py $(foreach level,$(LEVELS),$(call layout_def,$(level)))

.PHONY: check-utilization
check-utilization:
	$(foreach level,$(PARTITIONS),CHECK_LEVEL=$(level) CHECK_DEF=$(call layout_def,$(level)) FLOW_HOME=$(FLOW_HOME) \
	  CHECK_LEFS="$(check_lefs_ktex_lane) $(check_lefs_ktex_cmap)" \
	  $(OPENROAD) -no_splash -exit scripts/check_utilization.tcl || exit 1;)

.PHONY: check-sram-power
check-sram-power:
	python3 scripts/check_sram_power.py $(foreach level,$(PARTITIONS),$(RESULTS)/$(level)/instances.tsv)

.PHONY: layout-checks
layout-checks: $(foreach level,$(LEVELS),check-floorplan-$(level)) check-slvt check-utilization check-sram-power
