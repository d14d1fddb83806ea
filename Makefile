# Kariba-TEX build: synthesis, layout and checks of every level

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/flow.mk
include tools/mutants.mk
-include model/murphi/model.mk
-include flow/ktex_top/top.mk
include scripts/checks.mk
include tests/mutants/tests.mk
include tests/admission/tests.mk
include scripts/handoff.mk

.PHONY: help
help:
	@echo "Partitions (LEVEL = ktex_lane or ktex_cmap):"
	@echo "  synth-LEVEL floorplan-LEVEL global-place-LEVEL place-LEVEL"
	@echo "  cts-LEVEL grt-LEVEL route-LEVEL final-LEVEL views-LEVEL"
	@echo "  final-LEVEL writes final.def, final.gds, final.v and LEVEL_routed.png;"
	@echo "  views-LEVEL the routed partition's LEF and Liberty at each corner"
	@echo "  views-ktex_top  the same of the routed top"
	@echo "  views         every level's views with their header, as committed under views/"
	@echo "  update-views  copies them to views/"
	@echo "  handoff       the hand-off of every level to chip integration, in build/handoff/"
	@echo "  ci-flow       lane through global placement, with its checks"
	@echo "  equiv-lane  the lane's last netlist of ci-flow against the RTL"
	@echo "  ci            what continuous integration runs"
	@echo "  scan-shift four-state flat-timing   the project's own simulations and flat timing"
	@echo "  mutant-tests  directed tests of mutants 91 (top) and 100 (cmap), on the RTL and on mutated copies"
	@echo "  hit-latency-misses  bench seeds that once missed the hit latency bound, each checked against it"
	@echo "  hit-latency-sweep   every bench run kind over seeds 61 to 160 against the hit latency bound (make -j4;"
	@echo "                      HIT_LATENCY_KINDS, HIT_LATENCY_FIRST_SEED, HIT_LATENCY_LAST_SEED or HIT_LATENCY_SEEDS)"
	@echo "  work-estimate  the cmap's lane work estimate and replay hold against the lanes, on the RTL and on mutants"

LEVELS_ALL := ktex_lane ktex_cmap ktex_top
CI_CHECKS ?= lock,design,bench,coverage,mutants

# sign-off's source checks on every level
.PHONY: ci-function
ci-function:
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(BUILD)/ci/$$level || exit 1; \
	done

# sign-off's early check on every placed level
.PHONY: ci-early
ci-early: place-ktex_lane place-ktex_cmap views-ktex_lane views-ktex_cmap place-ktex_top
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def --out $(BUILD)/ci/$$level.early || exit 1; \
	done

.PHONY: ci
ci: ci-function mutant-tests prove-mutant-104 prove-mutant-104-bad check-ungate check-ungate-bad hit-latency-misses work-estimate ci-flow equiv-lane ci-early check-floorplan-ktex_lane check-floorplan-ktex_cmap check-floorplan-ktex_top check-spares-bad

# Every level from a clean checkout to GDS, sign-off of each level
# (partitions first, since the top's levels check reads their runs), then
# the project's own checks. It runs outside CI; its failures are the next
# work, so every step runs and the target fails at the end if any did. The
# views of every level are built first, since each level's rebuilt check
# compares the committed ones with them.
.PHONY: signoff
signoff: final-ktex_lane final-ktex_cmap views-ktex_lane views-ktex_cmap final-ktex_top views-ktex_top views
	status=0; \
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml || status=1; \
	  $(MAKE) signoff-results-$$level || status=1; \
	done; \
	$(MAKE) -k scan-shift four-state flat-timing || status=1; \
	$(MAKE) -k layout-checks PARTITION_DEF=final.def || status=1; \
	exit $$status
