# Kariba-TEX build: synthesis, layout and checks of every level

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# The top that is released and that the own checks judge: release 1.3 is
# release 1.2's top with the metal-only ECO of eco/1.3 (eco/eco.mk). Set
# TOP_LAYOUT=build/ktex_top, TOP_SIGNOFF=ktex_top and TOP_DESIGN=designs/ktex_top.json
# to judge the base.
TOP_LAYOUT ?= $(BUILD)/ktex_top_eco13
TOP_SIGNOFF ?= ktex_top_eco13
TOP_DESIGN ?= designs/ktex_top_eco13.json
TOP_SOURCES ?= eco13-sources
LEVELS_SIGNED = ktex_lane ktex_cmap $(TOP_SIGNOFF)

include tools/flow.mk
include tools/mutants.mk
-include model/murphi/model.mk
-include flow/ktex_top/top.mk
include scripts/checks.mk
include tests/mutants/tests.mk
include tests/admission/tests.mk
include scripts/handoff.mk
include eco/eco.mk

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
	@echo "  final-ktex_top_eco13  release 1.3: the metal-only ECO of release 1.2's rebuilt top"
	@echo "  eco13-base    the rebuilt base's layouts against release 1.2's digests"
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

# sign-off's source checks of one level, on CI_FUNCTION_CORES_LEVEL cores
# (every core that sign-off may use where that is empty). The top's are those
# of the released top, whose sources are the patched copy.
.PHONY: ci-function $(addprefix ci-function-,$(LEVELS_ALL) ktex_top_eco13)
ci-function: $(addprefix ci-function-,$(LEVELS_SIGNED))
ci-function-ktex_top_eco13: eco13-sources
$(addprefix ci-function-,$(LEVELS_ALL) ktex_top_eco13): ci-function-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) $(if $(CI_FUNCTION_CORES_$*),-j $(CI_FUNCTION_CORES_$*)) --out $(BUILD)/ci/$*

# the layouts that the early and floorplan checks read
.PHONY: ci-placed
ci-placed: place-ktex_lane place-ktex_cmap views-ktex_lane views-ktex_cmap place-ktex_top

# sign-off's early check on every placed level, on CI_EARLY_CORES cores
.PHONY: ci-early
ci-early: ci-placed
	for level in $(LEVELS_ALL); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def $(if $(CI_EARLY_CORES),-j $(CI_EARLY_CORES)) \
	    --out $(BUILD)/ci/$$level.early || exit 1; \
	done

# CI's jobs. Each job is a make call of its own, which runs its steps one
# at a time outside the job slots of CI's make unless it is given a -j of its
# own. Its output goes to its log in CI_LOGS and is printed in one piece,
# with its time, when it ends. .ci/run starts the jobs side by side and sets
# the cores of each.
CI_TESTS := mutant-tests prove-mutant-104 prove-mutant-104-bad check-ungate check-ungate-bad \
  hit-latency-misses work-estimate
CI_FLOORPLAN := $(addprefix check-floorplan-,$(LEVELS_ALL)) check-spares-bad
CI_JOBS := $(addprefix ci-function-,$(LEVELS_SIGNED)) ci-flow equiv-lane ci-placed ci-early $(CI_FLOORPLAN) $(CI_TESTS)
ci_flags = $(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))
CI_LOGS = $(BUILD)/ci/logs

# The prover takes its processes from make's job slots.
ci_options_prove-mutant-104 = $(if $(CI_PROOF_JOBS),-j$(CI_PROOF_JOBS))
ci_options_prove-mutant-104-bad = $(ci_options_prove-mutant-104)

.PHONY: $(addprefix ci-job-,$(CI_JOBS))
$(addprefix ci-job-,$(CI_JOBS)): ci-job-%:
	@mkdir -p $(CI_LOGS); echo "ci: $*: started at $$(date +%T)"; start=$$(date +%s); \
	MAKEFLAGS='$(ci_flags)' $(MAKE) --no-print-directory $(ci_options_$*) $* > $(CI_LOGS)/$*.log 2>&1; \
	echo "$$? $$start" > $(CI_LOGS)/$*.status
	@cat $(CI_LOGS)/$*.log; read status start < $(CI_LOGS)/$*.status; \
	echo "ci: $*: exit $$status after $$(($$(date +%s) - start)) s"; exit $$status

# The layout data is serial: the lane, then the cmap's floorplan on the
# lane's abstract, then the top on both.
ci-job-equiv-lane ci-job-ci-placed: ci-job-ci-flow
ci-job-ci-early $(addprefix ci-job-,$(CI_FLOORPLAN)): ci-job-ci-placed

# $(call in_turn,TARGETS): the targets one after another, also after a failure
in_turn = $(firstword $(1)) $(foreach target,$(wordlist 2,$(words $(1)),$(1)),.WAIT $(target))

# The cores of the layout's threads hold the layout jobs in turn, then the
# early checks beside the tests and floorplan checks. The tests wait for the
# layouts only for their cores, so they run even when a layout fails.
.PHONY: ci-layout-cores ci-tests
ci-layout-cores: $(call in_turn,ci-job-ci-flow ci-job-equiv-lane ci-job-ci-placed) .WAIT ci-job-ci-early ci-tests
ci-tests: $(call in_turn,$(addprefix ci-job-,$(CI_TESTS) $(CI_FLOORPLAN)))

.PHONY: ci
ci: $(addprefix ci-job-ci-function-,$(LEVELS_SIGNED)) ci-layout-cores

# Every level from a clean checkout to GDS, the ECO included, sign-off of
# each level (partitions first, since the top's levels check reads their
# runs), then the project's own checks. It runs outside CI; its failures are
# the next work, so every step runs and the target fails at the end if any
# did. The views of every level are built first, since each level's rebuilt
# check compares the committed ones with them. The base top is release 1.2's,
# shown equal to it by its digests, so its own sign-off is not run again.
.PHONY: signoff
signoff: final-ktex_lane final-ktex_cmap views-ktex_lane views-ktex_cmap final-ktex_top views-ktex_top \
  eco13-base final-ktex_top_eco13 views-ktex_top_eco13 views $(TOP_SOURCES) $(if $(TOP_SOURCES),synth-ktex_top_eco13 eco13-nets)
	status=0; \
	for level in $(LEVELS_SIGNED); do \
	  signoff run signoff/$$level.toml || status=1; \
	  $(MAKE) signoff-results-$$level || status=1; \
	done; \
	$(MAKE) -k scan-shift four-state flat-timing || status=1; \
	$(MAKE) -k layout-checks PARTITION_DEF=final.def || status=1; \
	exit $$status
