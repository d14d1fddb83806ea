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

# The copy that tests/proofs/ungate.py writes for the mutant 104 proof, with
# clock gates made enables, against the gated cmap RTL. The copy's reference
# is taken down to Yosys's gate cells, since eqcheck takes a netlist as the
# second design. Only exit 0 of eqcheck is a proof.
UNGATE_DIR = $(realpath $(BUILD))/ungate
UNGATE_THREADS ?= 2
UNGATE_BOX_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# $(call ungate_copy,DIR)
define ungate_copy
test -n "$(realpath $(BUILD))"
rm -rf $(1)
mkdir -p $(1)/in
python3 tests/proofs/ungate.py $(1)/rtl $(PROOF_RTL)
endef

# $(call ungate_equiv,DIR), with eqcheck's exit in the shell's $$status
define ungate_equiv
$(SYNTH_EXE) ref --top ktex_cmap $(addprefix --lib ,$(CMAP_LIBS)) \
  -o $(1)/in/gated.v --findings $(1)/in/gated.found $(PROOF_RTL) > $(1)/ref.log 2>&1
$(SYNTH_EXE) ref --top ktex_cmap $(addprefix --lib ,$(CMAP_LIBS)) \
  -o $(1)/ungated_ref.v --findings $(1)/ungated.found $(addprefix $(1)/rtl/,$(notdir $(PROOF_RTL))) >> $(1)/ref.log 2>&1
cd $(1) && TMPDIR=/tmp yosys -q -l lower.log -p "read_liberty -lib $(UNGATE_BOX_LIBS); script $(CURDIR)/tools/ungate_lower.ys" > /dev/null
sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(CMAP_LIBS)))|" -e "s|@THREADS@|$(UNGATE_THREADS)|" \
  tools/eqcheck_ungate.yaml > $(1)/job.yaml
endef

.PHONY: check-ungate
check-ungate:
	$(call ungate_copy,$(UNGATE_DIR)/copy)
	$(call ungate_equiv,$(UNGATE_DIR)/copy)
	cd $(UNGATE_DIR)/copy && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Found difference for|Verdict' eqcheck.out; echo "ungated copy: eqcheck exit $$status"; exit $$status

# The same on a copy whose message register in each lane channel loads on
# the inverse of its enable. It passes only on a difference (exit 1).
.PHONY: check-ungate-bad
check-ungate-bad:
	$(call ungate_copy,$(UNGATE_DIR)/bad)
	test "$$(grep -c -F 'if ((load) || !rst_n)' $(UNGATE_DIR)/bad/rtl/ktex_cmap_channel.sv)" = 1
	sed -i 's/if ((load) || !rst_n)/if ((!load) || !rst_n)/' $(UNGATE_DIR)/bad/rtl/ktex_cmap_channel.sv
	$(call ungate_equiv,$(UNGATE_DIR)/bad)
	cd $(UNGATE_DIR)/bad && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Found difference for|Verdict' eqcheck.out; \
	  if [ $$status -eq 1 ]; then \
	    echo "ungated copy, bad input: caught (eqcheck exit $$status)"; \
	  else \
	    echo "ungated copy, bad input: not caught (eqcheck exit $$status)"; exit 1; \
	  fi
