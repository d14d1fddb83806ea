# Release 1.3: a metal-only ECO of release 1.2's routed top
#
# The frozen RTL, bench and flow rebuild release 1.2's top as the base. The
# ECO's RTL and bench changes are patches that are applied to a copy, which
# is synthesized again for the equivalence check, and eco/1.3/eco.tcl
# rewires spare cells of the base's final database. Its layout then goes
# through the flow's own final report and GDS stages as a flow variant.

ECO13 := $(BUILD)/ktex_top_eco13
ECO13_SOURCES := $(ECO13)/src
ECO13_RESULTS := $(BUILD)/ktex_top/orfs/results/asap7/ktex_top/eco13
ECO13_RTL_FILES = $(ECO13_SOURCES)/rtl/ktex_pkg.sv $(filter-out %/ktex_pkg.sv,$(sort $(wildcard $(ECO13_SOURCES)/rtl/*.sv)))
eco13_orfs = $(top_orfs) FLOW_VARIANT=eco13

# The frozen sources with the ECO's patches. assertions.patch holds the
# cmap's internal assertions, for simulation only, so no netlist changes.
$(BUILD)/ktex_top/stamps/eco13-sources: FORCE
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) eco/1.3/rtl.patch eco/1.3/assertions.patch eco/1.3/bench.patch,)

$(ECO13_SOURCES)/patched: $(BUILD)/ktex_top/stamps/eco13-sources
	rm -rf $(ECO13_SOURCES)
	mkdir -p $(ECO13_SOURCES)
	cp -r rtl tb model $(ECO13_SOURCES)/
	patch -p1 -s -d $(ECO13_SOURCES) < eco/1.3/rtl.patch
	patch -p1 -s -d $(ECO13_SOURCES) < eco/1.3/assertions.patch
	patch -p1 -s -d $(ECO13_SOURCES) < eco/1.3/bench.patch
	touch $@

.PHONY: eco13-sources
eco13-sources: $(ECO13_SOURCES)/patched

# the patched RTL synthesized as the top was, for the equivalence check
$(BUILD)/ktex_top/stamps/eco13-synth: $(ECO13_SOURCES)/patched FORCE
	$(call content_stamp,$@,$(ECO13_RTL_FILES) macros/tdsensor/tdsensor_stub.sv $(filter %_ss.lib,$(TOP_LIBS)) tools/synth.tcl constraints/ktex_top_func.sdc,$(notdir $(ECO13_RTL_FILES)))

$(ECO13)/synth/ktex_top.v: $(BUILD)/ktex_top/stamps/eco13-synth
	rm -rf $(ECO13)/synth
	mkdir -p $(ECO13)/synth
	SYNTH_SOURCES="$(ECO13_RTL_FILES) macros/tdsensor/tdsensor_stub.sv" SYNTH_BLACKBOXES="$(TOP_BOXES)" \
	  SYNTH_BOX_LIBS="$(filter %_ss.lib,$(TOP_LIBS))" THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_EXE) tools/synth.tcl ktex_top $(ECO13)/synth > $(ECO13)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO13)/synth/synth.log; exit 1; }
	@grep -q '^ *ktex_lane ' $@ || { echo "ktex_top.v: the partitions were not kept as black boxes"; exit 1; }

.PHONY: synth-ktex_top_eco13
synth-ktex_top_eco13: $(ECO13)/synth/ktex_top.v

# The base is release 1.2's top, which the frozen flow must rebuild exactly:
# its DEF and GDS are compared with the digests of release 1.2's.
.PHONY: eco13-base
eco13-base: final-ktex_top
	python3 scripts/layout_digest.py check eco/1.3/base.sha256 \
	  ktex_top.def=$(BUILD)/ktex_top/final.def ktex_top.gds=$(BUILD)/ktex_top/final.gds \
	  ktex_lane.def=$(BUILD)/ktex_lane/final.def ktex_lane.gds=$(BUILD)/ktex_lane/final.gds \
	  ktex_cmap.def=$(BUILD)/ktex_cmap/final.def ktex_cmap.gds=$(BUILD)/ktex_cmap/final.gds

# the ECO on the base's final database
$(BUILD)/ktex_top/stamps/eco13: $(BUILD)/ktex_top/final.def FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/final eco/1.3/eco.tcl,)

$(ECO13_RESULTS)/6_1_fill.odb: $(BUILD)/ktex_top/stamps/eco13
	$(MAKE) --no-print-directory eco13-base
	rm -rf $(ECO13_RESULTS) $(ECO13)/layout
	mkdir -p $(ECO13_RESULTS) $(ECO13)/layout
	cp $(TOP_RESULTS)/6_final.odb $(ECO13_RESULTS)/6_0_base.odb
	for stage in 6_0_base 5_route 6_1_fill; do cp $(TOP_RESULTS)/6_final.sdc $(ECO13_RESULTS)/$$stage.sdc; done
	$(eco13_orfs) run RUN_SCRIPT=eco/1.3/eco.tcl RUN_LOG_NAME_STEM=6_0_eco KTEX_ECO_LOG=$(ECO13)/layout/eco_changes.tsv

.PHONY: eco-ktex_top_eco13
eco-ktex_top_eco13: $(ECO13_RESULTS)/6_1_fill.odb

# final report, extraction, DEF, netlist and GDS of the ECO's layout
$(BUILD)/ktex_top/stamps/eco13-final: $(ECO13_RESULTS)/6_1_fill.odb FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/eco13 $(top_final_inputs) eco/1.3/report.tcl,)

$(ECO13)/final.def: $(BUILD)/ktex_top/stamps/eco13-final
	$(eco13_orfs) do-6_final.sdc do-6_report do-gds
	cp $(ECO13_RESULTS)/6_final.def $(ECO13)/final.def.new
	cp $(ECO13_RESULTS)/6_final.gds $(ECO13)/final.gds
	cp $(ECO13_RESULTS)/6_final.v $(ECO13)/final.v
	cp $(ECO13)/layout/eco_changes.tsv $(ECO13)/eco_changes.tsv
	$(eco13_orfs) run RUN_SCRIPT=flow/common/report_final.tcl RUN_LOG_NAME_STEM=6_7_report \
	  KTEX_FIGURES=$(ECO13)/final_figures.txt KTEX_PATHS=$(ECO13)/final_paths.txt
	$(eco13_orfs) run RUN_SCRIPT=eco/1.3/report.tcl RUN_LOG_NAME_STEM=6_8_eco_timing \
	  KTEX_ECO_LOG=$(ECO13)/eco_changes.tsv KTEX_ECO_TIMING=$(ECO13)/eco_timing.txt
	$(top_orfs) run RUN_SCRIPT=eco/1.3/report.tcl RUN_LOG_NAME_STEM=6_8_eco13_timing_before KTEX_ECO_BASE=1 \
	  KTEX_ECO_LOG=$(ECO13)/eco_changes.tsv KTEX_ECO_TIMING=$(ECO13)/eco_timing_before.txt
	$(TOP_PICTURE) KTEX_DEF=../ktex_top_eco13/final.def.new KTEX_PICTURE=../ktex_top_eco13/ktex_top_eco13_routed.png \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/flow/ktex_top/picture.tcl > $(CURDIR)/$(ECO13)/picture_routed.log 2>&1 \
	  || tail -5 $(ECO13)/picture_routed.log
	mv $(ECO13)/final.def.new $@

.PHONY: final-ktex_top_eco13
final-ktex_top_eco13: $(ECO13)/final.def

# abstracts of the ECO's top at each corner, each in a session of its own
$(BUILD)/ktex_top/stamps/eco13-views: $(ECO13)/final.def FORCE
	$(call content_stamp,$@,$(BUILD)/ktex_top/stamps/eco13-final flow/ktex_top/views.tcl $(TOP_CORNER_LIBS),)

$(ECO13)/views/ktex_top.lef: $(BUILD)/ktex_top/stamps/eco13-views
	mkdir -p $(ECO13)/views
	for corner in slow typical fast; do \
	  $(eco13_orfs) run RUN_SCRIPT=flow/ktex_top/views.tcl RUN_LOG_NAME_STEM=6_8_views_$$corner \
	    KTEX_VIEWS=$(ECO13)/views KTEX_CORNER=$$corner || exit 1; \
	done

.PHONY: views-ktex_top_eco13
views-ktex_top_eco13: $(ECO13)/views/ktex_top.lef

# the views with our header, committed under views/eco13
ECO13_VIEWS := $(addprefix $(BUILD)/views/eco13/,$(call view_names,ktex_top))

$(ECO13_VIEWS): $(BUILD)/views/eco13/%: $(ECO13)/views/ktex_top.lef scripts/handoff.py
	@mkdir -p $(BUILD)/views/eco13
	python3 scripts/handoff.py view $(ECO13)/views/$* $@ --generator "flow/ktex_top/views.tcl (make views-ktex_top_eco13)"

views: $(ECO13_VIEWS)

# The nets that eco/1.3/eco.tcl taps, found and proved in the base's netlist
# (the plan's table of nets tapped)
eco13_address = $(foreach bit,0 1 2 3 4 5 6 7 8 9,$(if $(filter 0 1,$(bit)),,~)reg("u_regs.phase_addr[$(bit)]$$"))
.PHONY: eco13-nets
eco13-nets: final-ktex_top
	python3 scripts/eco_nets.py --netlist $(BUILD)/ktex_top/final.v \
	  --require status_select=_01545_ --require write_now=_02273_ --require hwdata5=net96 \
	  --require pm_trip=_00962_ --require fabric_reset=net1764 \
	  'status_select=$(subst $(eval) ,&,$(strip $(eco13_address)))' \
	  'write_now=reg("u_regs.write_phase$$") & port("hready")' \
	  'hwdata5=port("hwdata[5]")' \
	  'pm_trip=reg("u_regs.pm_trip$$")' \
	  'fabric_reset=(port("scan_mode") & port("rst_fab_n")) | (~port("scan_mode") & reg("u_fab_reset.running$$"))'

# Picture of the ECO's metal over the base's routing, committed as
# runs/ktex_top_eco13.png
.PHONY: eco13-picture
eco13-picture: final-ktex_top_eco13
	$(PYTHON_EXE) scripts/eco_picture.py $(BUILD)/ktex_top/final.gds $(ECO13)/final.gds $(ECO13)/eco_picture.png
	convert $(ECO13)/eco_picture.png -colors 128 runs/ktex_top_eco13.png
