#==============================================================================
# checks_proof.mk : upset masking proved on the synthesized lane netlist
#==============================================================================

NETLIST_PROOF_BUILD   ?= build/netlist_proof
NETLIST_PROOF_NETLIST ?= $(LANE_BUILD)/synth.v
NETLIST_PROOF_BIT     ?= 37
NETLIST_PROOF_LIBERTY := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
NETLIST_PROOF_SCRIPTS := scripts/netlist_proof

.PHONY: check-netlist-proof check-netlist-proof-bad

# $(call netlist_proof_model,NETLIST,OUT): reference and faulted models
define netlist_proof_model
	$(PYTHON) $(NETLIST_PROOF_SCRIPTS)/prepare.py --netlist $(1) --liberty $(NETLIST_PROOF_LIBERTY) \
	  --models $(NETLIST_PROOF_SCRIPTS)/models.v --out $(2)/model | tee $(2)/prepare.log
endef

# $(call netlist_proof_sby,OUT,TASK): one task, its log in OUT/TASK.log
define netlist_proof_sby
	NETLIST_PROOF_MODEL=$(1)/model sby -f -d $(1)/$(2) $(NETLIST_PROOF_SCRIPTS)/lane_proof.sby $(2) \
	  > $(1)/$(2).log 2>&1; echo "sby $(2) returned $$?" >> $(1)/$(2).log
	@grep -E 'summary:|DONE|returned' $(1)/$(2).log | grep -v 'Elapsed process' | sed 's/^SBY [0-9:]* //'
endef

#------------------------------------------------------------------------------
# Proof
#------------------------------------------------------------------------------

# The netlist is copied, so that a lane synthesis running at the same time
# cannot change it between the model and the record. The proof and the
# reachability of an upset during a frame write must both pass.
check-netlist-proof:
	@test -f $(NETLIST_PROOF_NETLIST) || { echo "netlist_proof: $(NETLIST_PROOF_NETLIST) is missing, so it cannot be proved"; exit 1; }
	@mkdir -p $(NETLIST_PROOF_BUILD)
	cp $(NETLIST_PROOF_NETLIST) $(NETLIST_PROOF_BUILD)/synth.v
	sha256sum $(NETLIST_PROOF_BUILD)/synth.v > $(NETLIST_PROOF_BUILD)/synth.sha
	$(call netlist_proof_model,$(NETLIST_PROOF_BUILD)/synth.v,$(NETLIST_PROOF_BUILD))
	$(call netlist_proof_sby,$(NETLIST_PROOF_BUILD),prove)
	$(call netlist_proof_sby,$(NETLIST_PROOF_BUILD),cover)
	@if grep -q 'DONE (PASS, rc=0)' $(NETLIST_PROOF_BUILD)/prove.log \
	    && grep -q 'successful proof by k-induction' $(NETLIST_PROOF_BUILD)/prove.log \
	    && grep -q 'DONE (PASS, rc=0)' $(NETLIST_PROOF_BUILD)/cover.log; then \
	  echo "netlist_proof: PASS: an upset of one replica is masked in $(NETLIST_PROOF_NETLIST)"; \
	else echo "netlist_proof: FAIL: the proof or the cover did not pass"; exit 1; fi

#------------------------------------------------------------------------------
# Bad input
#------------------------------------------------------------------------------

# The proof must fail on a netlist in which the registers of one state bit
# of u_rep1 and u_rep2 are merged into u_rep0's, with the separation part
# false in the counterexample, so that a crash does not pass for it.
check-netlist-proof-bad:
	@test -f $(NETLIST_PROOF_NETLIST) || { echo "netlist_proof: $(NETLIST_PROOF_NETLIST) is missing, so it cannot be proved"; exit 1; }
	@mkdir -p $(NETLIST_PROOF_BUILD)/bad
	$(PYTHON) $(NETLIST_PROOF_SCRIPTS)/merge_triple.py --netlist $(NETLIST_PROOF_NETLIST) --liberty $(NETLIST_PROOF_LIBERTY) \
	  --bit $(NETLIST_PROOF_BIT) --out $(NETLIST_PROOF_BUILD)/bad/synth.v | tee $(NETLIST_PROOF_BUILD)/bad/merge.log
	$(call netlist_proof_model,$(NETLIST_PROOF_BUILD)/bad/synth.v,$(NETLIST_PROOF_BUILD)/bad)
	$(call netlist_proof_sby,$(NETLIST_PROOF_BUILD)/bad,prove)
	@log=$(NETLIST_PROOF_BUILD)/bad/prove.log; trace=$(NETLIST_PROOF_BUILD)/bad/prove/engine_0/trace.vcd; \
	if grep -q 'DONE (PASS' $$log; then \
	  echo "netlist_proof: the proof passed a netlist with a merged replica register"; exit 1; \
	elif ! grep -q 'DONE (FAIL, rc=2)' $$log || ! grep -q 'failed assertion netlist_proof_miter.upset_masked' $$log \
	    || ! test -f $$trace; then \
	  echo "netlist_proof: the proof stopped without a counterexample"; exit 1; \
	elif ! $(PYTHON) $(NETLIST_PROOF_SCRIPTS)/failed_parts.py $$trace > $(NETLIST_PROOF_BUILD)/bad/failed_parts.log \
	    || ! grep -q 'upset_stays_in_replica' $(NETLIST_PROOF_BUILD)/bad/failed_parts.log; then \
	  cat $(NETLIST_PROOF_BUILD)/bad/failed_parts.log; \
	  echo "netlist_proof: the counterexample does not show the upset leaving its replica"; exit 1; \
	else cat $(NETLIST_PROOF_BUILD)/bad/failed_parts.log; \
	  echo "netlist_proof: the proof failed the merged netlist, as it must"; fi
