# Views committed under views/, and the hand-off of every level to chip integration

VIEW_LEVELS := ktex_lane ktex_cmap ktex_top
view_names = $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib
views_script_ktex_lane := flow/common/views.tcl
views_script_ktex_cmap := flow/common/views.tcl
views_script_ktex_top := flow/ktex_top/views.tcl

# each level's views with our header in place of the writer's stamp
define view_rules
$(BUILD)/views/$(2): $(BUILD)/$(1)/views/$(1).lef scripts/handoff.py
	@mkdir -p $(BUILD)/views
	python3 scripts/handoff.py view $(BUILD)/$(1)/views/$(2) $$@ --generator "$(views_script_$(1)) (make views-$(1))"
endef

$(foreach level,$(VIEW_LEVELS),$(foreach name,$(call view_names,$(level)),$(eval $(call view_rules,$(level),$(name)))))

BUILT_VIEWS := $(foreach level,$(VIEW_LEVELS),$(addprefix $(BUILD)/views/,$(call view_names,$(level))))

.PHONY: views update-views
views: $(BUILT_VIEWS)

# The committed views are copies of the built ones, which sign-off's rebuilt
# check compares them with.
update-views: views
	mkdir -p views views/eco13
	cp $(BUILT_VIEWS) views/
	cp $(ECO13_VIEWS) views/eco13/

# Hand-off of one level. The SPEF files come from the level's last whole
# sign-off run, so that run must have passed on the layout handed off.
HANDOFF := $(BUILD)/handoff
BLACK_BOX_LEFS := macros/tdsensor/tdsensor.lef \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeram7_256x32.lef fakeregfile_128x64.lef)
handoff_blocks_ktex_top := ktex_lane ktex_cmap
handoff_signed_ktex_top := $(foreach block,ktex_lane ktex_cmap,$(BUILD)/$(block)/final.gds \
  $(addprefix $(BUILD)/$(block)/views/,$(call view_names,$(block))))

# The top handed off is the released one: release 1.3's is the ECO of eco/1.3
# on release 1.2's top, with its own sign-off run, views, database and change
# log (TOP_LAYOUT, TOP_SIGNOFF).
handoff_final = $(if $(filter ktex_top,$(1)),$(if $(filter $(BUILD)/ktex_top,$(TOP_LAYOUT)),final-ktex_top,final-ktex_top_eco13),final-$(1))
handoff_layout = $(call level_layout,$(1))
handoff_signoff = $(if $(filter ktex_top,$(1)),$(TOP_SIGNOFF),$(1))
handoff_views = $(if $(and $(filter ktex_top,$(1)),$(filter-out $(BUILD)/ktex_top,$(TOP_LAYOUT))),$(BUILD)/views/eco13,$(BUILD)/views)
handoff_orfs = $(if $(and $(filter ktex_top,$(1)),$(filter-out $(BUILD)/ktex_top,$(TOP_LAYOUT))),$(eco13_orfs),$(call orfs,$(1)))
handoff_changes = $(wildcard $(call handoff_layout,$(1))/eco_changes.tsv)

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_final,$(1)) views
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	python3 scripts/handoff.py signed $(1) $(BUILD)/signoff/$$(call handoff_signoff,$(1))/report.json \
	  $$(call handoff_layout,$(1))/final.def $$(call handoff_layout,$(1))/final.gds $(handoff_signed_$(1))

	python3 scripts/handoff.py merge --top $$(call handoff_layout,$(1))/final.gds \
	  $(foreach block,$(handoff_blocks_$(1)),--block $(block)=$(BUILD)/$(block)/final.gds) \
	  $(addprefix --lef ,$(BLACK_BOX_LEFS)) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(HANDOFF)/$(1)/$(1).gds

	cp $$(addprefix $$(call handoff_views,$(1))/,$(call view_names,$(1))) $(HANDOFF)/$(1)/
	python3 scripts/handoff.py spares $(1) $$(call handoff_layout,$(1))/final.def $(HANDOFF)/$(1)/$(1)_spares.txt \
	  $$(addprefix --used ,$$(call handoff_changes,$(1)))
	$$(if $$(call handoff_changes,$(1)),cp $$(call handoff_changes,$(1)) $(HANDOFF)/$(1)/$(1)_eco_changes.tsv)
	cat $$(call handoff_layout,$(1))/final.v $(foreach block,$(handoff_blocks_$(1)),$(BUILD)/$(block)/final.v) > $(HANDOFF)/$(1)/$(1).v
	for corner in SS TT FF; do \
	  cp $(BUILD)/signoff/$$(call handoff_signoff,$(1))/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done

	for mode in func shift; do \
	  $$(call handoff_orfs,$(1)) run RUN_SCRIPT=flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=6_9_handoff_sdc_$$$$mode KTEX_MODE=$$$$mode \
	    KTEX_SPEF=$(BUILD)/signoff/$$(call handoff_signoff,$(1))/parasitics/SS.spef KTEX_SDC=$(HANDOFF)/$(1)/written_$$$$mode.sdc || exit 1; \
	  python3 scripts/handoff.py sdc $(HANDOFF)/$(1)/written_$$$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$$$mode.sdc \
	    --title "Constraints of $(1) in $$$$mode mode, from constraints/$(1)_$$$$mode.sdc" || exit 1; \
	  rm $(HANDOFF)/$(1)/written_$$$$mode.sdc; \
	done
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call handoff_rules,$(level))))

# the sensor's views and behavioural model
.PHONY: handoff-tdsensor
handoff-tdsensor:
	rm -rf $(HANDOFF)/tdsensor
	mkdir -p $(HANDOFF)/tdsensor
	cp macros/tdsensor/tdsensor.lef macros/tdsensor/tdsensor_ss.lib macros/tdsensor/tdsensor_tt.lib \
	  macros/tdsensor/tdsensor_ff.lib macros/tdsensor/tdsensor.sv $(HANDOFF)/tdsensor/

.PHONY: handoff
handoff: $(addprefix handoff-,$(VIEW_LEVELS)) handoff-tdsensor
	python3 scripts/handoff.py manifest $(HANDOFF)

# Picture of the spare cell islands of the whole block, from the routed DEFs
# (scripts/spare_map.py); the committed runs/ktex_spares.png is its output.
.PHONY: spare-map
spare-map:
	python3 scripts/spare_map.py --def $(TOP_LAYOUT)/final.def \
	  --block ktex_lane=$(BUILD)/ktex_lane/final.def --block ktex_cmap=$(BUILD)/ktex_cmap/final.def \
	  $(addprefix --lef ,$(BLACK_BOX_LEFS) views/ktex_lane.lef views/ktex_cmap.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef) --out runs/ktex_spares.png
