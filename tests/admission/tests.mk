# Work estimate and replay hold of the cmap's admission, checked in bench runs on the RTL, where every run
# must pass, and on mutated copies that undo one part of the rule, where the checker must catch each.

WORK_ESTIMATE_DIR = $(BUILD)/work_estimate
WORK_ESTIMATE_CHECKER := tests/admission/work_estimate.sv
WORK_ESTIMATE_RUNS := backpressure:8 mixed:18 replay:1 resets:1 aniso16:1
WORK_ESTIMATE_MUTANTS := idle:backpressure:8 hold:mixed:18 reset:resets:1

.PHONY: work-estimate
work-estimate:
	$(need_simulator)
	rm -rf $(WORK_ESTIMATE_DIR)
	mkdir -p $(WORK_ESTIMATE_DIR)/rtl
	$(call test_file_list,rtl,$(WORK_ESTIMATE_CHECKER),$(WORK_ESTIMATE_DIR)/rtl/files.f)
	@status=0; \
	for run in $(WORK_ESTIMATE_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(WORK_ESTIMATE_DIR)/rtl/$$test-$$seed.log; \
	  (cd $(WORK_ESTIMATE_DIR)/rtl && $(call simulate,files.f,ktex_tb) +test=$$test +seed=$$seed > $$test-$$seed.log 2>&1); \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^work estimate: PASS' $$log; then \
	    echo "work estimate, RTL, $$test +seed=$$seed: PASS"; \
	  else \
	    echo "work estimate, RTL, $$test +seed=$$seed: FAIL"; grep -m 3 -E 'FAIL' $$log; status=1; \
	  fi; \
	done; \
	for run in $(WORK_ESTIMATE_MUTANTS); do \
	  mutant=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; seed=$${rest#*:}; dir=$(WORK_ESTIMATE_DIR)/$$mutant; \
	  sh tests/admission/mutants.sh $$mutant rtl $$dir/rtl || { status=1; continue; }; \
	  $(call test_file_list,$$dir/rtl,$(WORK_ESTIMATE_CHECKER),$$dir/files.f); \
	  (cd $$dir && $(call simulate,files.f,ktex_tb) +test=$$test +seed=$$seed > $$test-$$seed.log 2>&1); \
	  if grep -q '^WORK ESTIMATE FAIL' $$dir/$$test-$$seed.log; then \
	    echo "work estimate, mutant $$mutant, $$test +seed=$$seed: caught"; \
	  else \
	    echo "work estimate, mutant $$mutant, $$test +seed=$$seed: not caught"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "work estimate: PASS"; else echo "work estimate: FAIL"; fi; \
	exit $$status
