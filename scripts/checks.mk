# The project's own checks: scan shift, four-state reset and flat timing.
# The simulator's command line comes from tools/ as $(call simulate,FILES,TOP).

CHECKS ?= $(BUILD)/checks
STA ?= sta
STA_THREADS ?= 2
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LEVELS := ktex_lane ktex_cmap ktex_top
scan_netlists_ktex_lane := $(BUILD)/ktex_lane/final.v
scan_netlists_ktex_cmap := $(BUILD)/ktex_cmap/final.v
scan_netlists_ktex_top = $(TOP_LAYOUT)/final.v $(BUILD)/ktex_lane/final.v $(BUILD)/ktex_cmap/final.v

# A check that can't reach the simulator fails.
define need_simulator
@test -n '$(call simulate,FILES,TOP)' || { echo "FAIL: tools/ defines no simulator command (simulate)"; exit 1; }
endef

# scan shift through every chain of a routed level
define scan_shift_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	$$(need_simulator)
	rm -rf $(CHECKS)/scan_shift/$(1)
	python3 scripts/scan_shift.py prepare --top $(1) --work $(CHECKS)/scan_shift/$(1) \
	  --kit $(CELL_MODELS) $(addprefix --netlist ,$(scan_netlists_$(1)))
	cd $(CHECKS)/scan_shift/$(1) && $$(call simulate,files.f,scan_shift_tb) > simulation.log 2>&1 \
	  || { tail -20 simulation.log; exit 1; }
	python3 scripts/scan_shift.py check --top $(1) --work $(CHECKS)/scan_shift/$(1) \
	  > $(CHECKS)/scan_shift/$(1)/result.txt; status=$$$$?; cat $(CHECKS)/scan_shift/$(1)/result.txt; exit $$$$status
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_shift_rules,$(level))))

.PHONY: scan-shift
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# Sign-off's figures that the own checks read (extracted parasitics and the
# power of every instance), copied out of each level's sign-off folder after
# its run. Sign-off's copy of the project for a [[fault]] leaves its own
# output folders out, so a fault's needs name these copies.
RESULTS ?= $(BUILD)/results
RESULT_FILES := parasitics/SS.spef parasitics/FF.spef power/instances.tsv

.PHONY: $(addprefix signoff-results-,$(SCAN_LEVELS) ktex_top_eco13) signoff-results
$(addprefix signoff-results-,$(SCAN_LEVELS) ktex_top_eco13): signoff-results-%:
	rm -rf $(RESULTS)/$*
	mkdir -p $(RESULTS)/$*
	for file in $(RESULT_FILES); do \
	  test -s $(BUILD)/signoff/$*/$$file || { echo "FAIL: no $(BUILD)/signoff/$*/$$file; run sign-off of $* first"; exit 1; }; \
	  cp $(BUILD)/signoff/$*/$$file $(RESULTS)/$*/$$(basename $$file) || exit 1; \
	done
signoff-results: $(addprefix signoff-results-,$(LEVELS_SIGNED))

# reset of the released top's RTL from an unknown state
.PHONY: four-state
four-state: $(TOP_SOURCES)
	$(need_simulator)
	rm -rf $(CHECKS)/four_state
	python3 scripts/four_state.py --design $(TOP_DESIGN) --out $(CHECKS)/four_state/files.f
	cd $(CHECKS)/four_state && $(call simulate,files.f,four_state_tb) > simulation.log 2>&1; status=$$?; \
	  tail -3 simulation.log; test $$status -eq 0 && grep -q 'four-state reset: PASS' simulation.log

# setup and hold of the whole top, partitions flat, in each mode and corner
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat_extraction = $(if $(filter slow,$(1)),SS,FF)
flat_spef = --top $(RESULTS)/$(TOP_SIGNOFF)/$(1).spef \
  --partition u_cmap=$(RESULTS)/ktex_cmap/$(1).spef \
  $(foreach lane,0 1 2 3,--partition u_lane$(lane)=$(RESULTS)/ktex_lane/$(1).spef)

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	rm -rf $(CHECKS)/flat_timing/$*
	mkdir -p $(CHECKS)/flat_timing/$*
	python3 scripts/stitch_spef.py $(call flat_spef,$(call flat_extraction,$(word 2,$(subst -, ,$*)))) \
	  --out $(CHECKS)/flat_timing/$*/flat.spef
	KTEX_SPEF=$(CHECKS)/flat_timing/$*/flat.spef KTEX_LEVEL=ktex_top KTEX_MODE=$(word 1,$(subst -, ,$*)) KTEX_CORNER=$(word 2,$(subst -, ,$*)) \
	  KTEX_BUILD=$(BUILD) KTEX_TOP_LAYOUT=$(TOP_LAYOUT) KTEX_OUT=$(CHECKS)/flat_timing/$* FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -no_splash -threads $(STA_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$*/timing.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|Found|flat timing)' $(CHECKS)/flat_timing/$*/timing.log; \
	  cat $(CHECKS)/flat_timing/$*/clock_arrival.txt $(CHECKS)/flat_timing/$*/slack.txt 2>/dev/null; exit $$status

# Bench runs whose all-hit quads missed the 15-cycle hit latency bound with
# every tap port ready. The backpressure and mixed seeds were found by a seed
# sweep in the simulator, while the cmap's per-lane work estimate dropped a
# stalled pixel and left replays out (design review, case F1); stall_backlog
# takes a quad as a held tap port reopens (case F2), and stall_limit does the
# same with 8 cycles queued, which reaches the bound exactly. The target fails
# if any case misses, and CI runs it.
HIT_LATENCY_CASES ?= backpressure:8 backpressure:20 backpressure:43 backpressure:47 \
  mixed:18 mixed:25 mixed:28 mixed:30 mixed:49 stall_backlog:1 stall_backlog:7 stall_limit:1

.PHONY: hit-latency-misses
hit-latency-misses:
	$(need_simulator)
	rm -rf $(CHECKS)/hit_latency
	python3 scripts/hit_latency.py files --out $(CHECKS)/hit_latency/files.f
	cd $(CHECKS)/hit_latency && missed=0; failed=0; \
	for case in $(HIT_LATENCY_CASES); do \
	  test=$${case%:*}; seed=$${case#*:}; log=$$test-$$seed.log; \
	  $(call simulate,files.f,ktex_tb) +test=$$test +seed=$$seed > $$log 2>&1; status=$$?; \
	  python3 $(CURDIR)/scripts/hit_latency.py judge --case "$$test +seed=$$seed" --log $$log --status $$status; \
	  case $$? in 0) ;; 1) missed=$$((missed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "hit latency cases: $$missed of $(words $(HIT_LATENCY_CASES)) miss the bound, $$failed without a verdict"; \
	test $$missed -eq 0 && test $$failed -eq 0

# Seed sweep of every bench run kind against the hit latency bound, outside
# CI. Each kind times its all-hit quads (those with every tap port ready
# from acceptance on), so each is swept. Run it under make -j. Every run
# leaves its log and the simulator's exit code, and the summary fails on a
# miss and on any run without a verdict.
HIT_LATENCY_KINDS ?= workload misses conflicts aniso16 backpressure invalidate registers \
  resets reset_min scan replay mixed
HIT_LATENCY_FIRST_SEED ?= 61
HIT_LATENCY_LAST_SEED ?= 160
HIT_LATENCY_SEEDS ?= $(shell seq $(HIT_LATENCY_FIRST_SEED) $(HIT_LATENCY_LAST_SEED))
HIT_LATENCY_TIME_LIMIT ?= 300
SWEEP_DIR := $(CHECKS)/hit_latency_sweep
sweep_runs := $(foreach kind,$(HIT_LATENCY_KINDS),$(foreach seed,$(HIT_LATENCY_SEEDS),$(kind)-$(seed)))
sweep_status := $(patsubst %,$(SWEEP_DIR)/%.status,$(sweep_runs))

.PHONY: hit-latency-sweep hit-latency-sweep-start
hit-latency-sweep-start:
	$(need_simulator)
	rm -rf $(SWEEP_DIR)
	python3 scripts/hit_latency.py files --out $(SWEEP_DIR)/files.f

# The first run fills the simulator's cache before the others start.
$(firstword $(sweep_status)): hit-latency-sweep-start
$(wordlist 2,$(words $(sweep_status)),$(sweep_status)): $(firstword $(sweep_status))

# A run that hangs is stopped after the time limit and then has no verdict.
$(sweep_status): $(SWEEP_DIR)/%.status:
	@cd $(SWEEP_DIR) && timeout $(HIT_LATENCY_TIME_LIMIT) $(call simulate_cached,files.f,ktex_tb,cache) \
	  +test=$(firstword $(subst -, ,$*)) +seed=$(lastword $(subst -, ,$*)) > $*.log 2>&1; \
	  status=$$?; echo $$status > $*.status; echo "$(firstword $(subst -, ,$*)) +seed=$(lastword $(subst -, ,$*)): exit $$status"

hit-latency-sweep: $(sweep_status)
	python3 scripts/hit_latency.py sweep --dir $(SWEEP_DIR) --kinds "$(HIT_LATENCY_KINDS)" \
	  --seeds "$(HIT_LATENCY_SEEDS)" --out $(SWEEP_DIR)/summary.txt
