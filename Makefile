# Kariba-TEX build: synthesis, layout and checks of every level

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/flow.mk
-include model/murphi/model.mk
-include flow/ktex_top/top.mk

.PHONY: help
help:
	@echo "Partitions (LEVEL = ktex_lane or ktex_cmap):"
	@echo "  synth-LEVEL floorplan-LEVEL global-place-LEVEL place-LEVEL views-LEVEL"
	@echo "  ci-flow       lane through global placement, with its checks"
	@echo "  equiv-lane  the lane's last netlist of ci-flow against the RTL"
