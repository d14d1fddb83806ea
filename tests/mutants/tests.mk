# Directed tests of mutants that the sign-off bench cannot reach, because
# they need the RTL's hierarchy. Each runs the top bench with one checker
# bound in, on the RTL, where every run must pass, and on a mutated copy,
# where a run must fail with the checker's own message.

MUTANT_TESTS := 91 100
MUTANT_TEST_DIR = $(BUILD)/mutant_tests
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/ktex_top.json"))["bench"]["plusargs"]))')
TEST_MODELS := $(wildcard macros/cells/*.sv) $(wildcard macros/sram/*.sv) macros/tdsensor/tdsensor.sv \
  model/ktex_model.sv tb/ktex_sensor_stim.sv tb/ktex_tb.sv

# FILLS preset below bit 25, in the misses run
checker_91 := tests/mutants/fills_preload.sv
runs_91 := +test=misses
mutant_script_91 := tests/cases/top_mutant.sh
caught_91 := counter FILLS: register 028

# repeated SRAM reads of a held word, in every run
checker_100 := tests/mutants/sram_reads.sv
runs_100 = $(BENCH_RUNS)
mutant_script_100 := tests/cases/cmap_mutant.sh
caught_100 := again at

# $(call test_file_list,RTL_DIR,CHECKER,OUT)
define test_file_list
{ echo $(1)/ktex_pkg.sv; ls $(1)/*.sv | grep -v '/ktex_pkg.sv$$'; \
  for file in $(TEST_MODELS) $(2); do echo $$file; done; } | sed "s|^\([^/]\)|$(CURDIR)/\1|" > $(3)
endef

define mutant_test_rules
.PHONY: mutant-test-$(1)
mutant-test-$(1):
	$$(need_simulator)
	rm -rf $(MUTANT_TEST_DIR)/$(1)
	mkdir -p $(MUTANT_TEST_DIR)/$(1)/rtl $(MUTANT_TEST_DIR)/$(1)/mutant
	sh $(mutant_script_$(1)) $(1) rtl $(MUTANT_TEST_DIR)/$(1)/mutant/rtl
	$$(call test_file_list,rtl,$(checker_$(1)),$(MUTANT_TEST_DIR)/$(1)/rtl/files.f)
	$$(call test_file_list,$(MUTANT_TEST_DIR)/$(1)/mutant/rtl,$(checker_$(1)),$(MUTANT_TEST_DIR)/$(1)/mutant/files.f)
	@status=0; caught=0; \
	for run in $(runs_$(1)); do \
	  name=$$$$(echo $$$$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	  args=$$$$(echo $$$$run | tr ',' ' '); \
	  (cd $(MUTANT_TEST_DIR)/$(1)/rtl && $$(call simulate,files.f,ktex_tb) $$$$args > $$$$name.log 2>&1); \
	  if [ $$$$? -eq 0 ] && tail -5 $(MUTANT_TEST_DIR)/$(1)/rtl/$$$$name.log | grep -q '^BENCH PASS'; then \
	    echo "mutant test $(1), RTL, $$$$name: PASS"; \
	  else \
	    echo "mutant test $(1), RTL, $$$$name: FAIL"; tail -5 $(MUTANT_TEST_DIR)/$(1)/rtl/$$$$name.log; status=1; \
	  fi; \
	  (cd $(MUTANT_TEST_DIR)/$(1)/mutant && $$(call simulate,files.f,ktex_tb) $$$$args > $$$$name.log 2>&1); \
	  if [ $$$$? -ne 0 ] && grep -q -F '$(caught_$(1))' $(MUTANT_TEST_DIR)/$(1)/mutant/$$$$name.log; then \
	    echo "mutant test $(1), mutant, $$$$name: caught"; caught=$$$$((caught + 1)); \
	  else \
	    echo "mutant test $(1), mutant, $$$$name: not caught"; \
	  fi; \
	done; \
	if [ $$$$caught -eq 0 ]; then echo "mutant test $(1): FAIL, the mutant was caught by no run"; status=1; fi; \
	if [ $$$$status -eq 0 ]; then echo "mutant test $(1): PASS"; fi; \
	exit $$$$status
endef

$(foreach number,$(MUTANT_TESTS),$(eval $(call mutant_test_rules,$(number))))

.PHONY: mutant-tests
mutant-tests: $(addprefix mutant-test-,$(MUTANT_TESTS))

# Invariant behind cmap mutant 104, by k-induction on the RTL with its clock
# gates made enables, and a cover of the mutant's case. Only a proof with the
# cover reached exits 0; the prover's exit 4 is no answer.
PROOF_DIR = $(BUILD)/proofs/mutant_104
PROOF_RTL := rtl/ktex_pkg.sv rtl/ktex_cmap.sv rtl/ktex_cmap_admit.sv rtl/ktex_cmap_bank.sv \
  rtl/ktex_cmap_channel.sv rtl/ktex_cmap_fill.sv rtl/ktex_cmap_mshr.sv rtl/ktex_cmap_skid.sv \
  rtl/ktex_sram_256x64.sv rtl/ktex_sram_256x32.sv rtl/ktex_clock_gate.sv

# $(call prepare_proof,DIR)
define prepare_proof
rm -rf $(1)
mkdir -p $(1)
python3 tests/proofs/ungate.py $(1)/rtl $(PROOF_RTL)
cp tests/proofs/mshr_accept.sby tests/proofs/mshr_accept.sv tests/proofs/black_boxes.sv $(1)/
endef

.PHONY: prove-mutant-104
prove-mutant-104:
	$(call prepare_proof,$(PROOF_DIR))
	cd $(PROOF_DIR) && TMPDIR=/tmp sby -f mshr_accept.sby > sby.log 2>&1; status=$$?; \
	  grep -E 'failed assertion|cover statement|returned|DONE' sby.log; echo "mutant 104 invariant: sby exit $$status"; exit $$status

# The same job on a copy whose admission takes a quad on a count of 7
# instead of 8. It passes only if the prover finds a failing trace.
PROOF_BAD_DIR = $(BUILD)/proofs/mutant_104_bad

.PHONY: prove-mutant-104-bad
prove-mutant-104-bad:
	$(call prepare_proof,$(PROOF_BAD_DIR))
	test "$$(grep -c -F ">= 7'd8) mshrs_ok_accept" $(PROOF_BAD_DIR)/rtl/ktex_cmap_mshr.sv)" = 1
	sed -i "s/>= 7'd8) mshrs_ok_accept/>= 7'd7) mshrs_ok_accept/" $(PROOF_BAD_DIR)/rtl/ktex_cmap_mshr.sv
	cd $(PROOF_BAD_DIR) && TMPDIR=/tmp sby -f mshr_accept.sby > sby.log 2>&1; status=$$?; \
	  grep -E 'failed assertion|cover statement|returned|DONE' sby.log; \
	  if [ $$status -eq 2 ] && grep -q 'failed assertion' sby.log; then \
	    echo "mutant 104 invariant, bad input: refuted (sby exit $$status)"; \
	  else \
	    echo "mutant 104 invariant, bad input: not refuted (sby exit $$status)"; exit 1; \
	  fi
