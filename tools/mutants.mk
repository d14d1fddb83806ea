# Proofs that a surviving mutant of the cmap changes no output: the mutated
# RTL is synthesized (gatesyn) and checked against the unmutated RTL
# (eqcheck). The copy comes from tests/cases/cmap_mutant.sh. Only exit 0 of
# eqcheck is a proof; 1 is a difference and 2 no answer.

MUTANT_PROOFS := 100 104
MUTANT_THREADS ?= 4
MUTANT_DIR = $(realpath $(BUILD))/mutant_proofs
CMAP_LIBS := $(SLOW_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

define mutant_proof_rules
.PHONY: equiv-mutant-$(1)
equiv-mutant-$(1):
	test -n "$(realpath $(BUILD))"
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/synth
	sh tests/cases/cmap_mutant.sh $(1) rtl $(MUTANT_DIR)/$(1)/rtl
	$(SYNTH_EXE) ref --top ktex_cmap $(addprefix --lib ,$(CMAP_LIBS)) \
	  -o $(MUTANT_DIR)/$(1)/in/ref.v --findings $(MUTANT_DIR)/$(1)/in/ref.found $(RTL_FILES_ktex_cmap)
	grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(MUTANT_DIR)/$(1)/in/ref.found || true
	SYNTH_SOURCES="$(addprefix $(MUTANT_DIR)/$(1)/rtl/,$(notdir $(RTL_FILES_ktex_cmap)))" THREADS=$(MUTANT_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) tools/synth.tcl ktex_cmap $(MUTANT_DIR)/$(1)/synth \
	  > $(MUTANT_DIR)/$(1)/synth/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth/synth.log; exit 1; }
	cp $(MUTANT_DIR)/$(1)/synth/ktex_cmap.v $(MUTANT_DIR)/$(1)/in/net.v
	cp -r $(MUTANT_DIR)/$(1)/synth/stages $(MUTANT_DIR)/$(1)/in/stages
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(CMAP_LIBS)))|" -e "s|@THREADS@|$(MUTANT_THREADS)|" \
	  tools/eqcheck_mutant.yaml > $(MUTANT_DIR)/$(1)/job.yaml
	cd $(MUTANT_DIR)/$(1) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  tail -3 eqcheck.out; echo "mutant $(1): eqcheck exit $$$$status"; exit $$$$status
endef

$(foreach number,$(MUTANT_PROOFS),$(eval $(call mutant_proof_rules,$(number))))

.PHONY: equiv-mutants
equiv-mutants: $(addprefix equiv-mutant-,$(MUTANT_PROOFS))
