#==============================================================================
# checks_gatesim.mk : the top's gate simulation with the lanes as their netlist
#==============================================================================

# Sign-off simulates each lane, a hardened block, as its RTL inside the top's
# netlists, and from a random start whose core reset synchronizer starts low
# the lanes' RTL flops never see a reset edge (run R5: 12 of 24 runs fail).
# This target runs sign-off's gatesim group alone with each lane given as
# its routed netlist (signoff/upland_cfg_gates.toml), as the stand-in for
# the top's gatesim group. It reads the final databases and
# build/cfg_lane/model.v as they stand and never builds them.

GATESIM_LANES_OUT := build/gatesim_lanes

.PHONY: check-gatesim-lanes

check-gatesim-lanes:
	@for file in build/upland_cfg/synth.v build/upland_cfg/final.odb build/cfg_lane/model.v; do \
	  test -s $$file || { echo "check-gatesim-lanes: $$file is missing (this target reads it and never builds it)"; exit 1; }; done
	@mkdir -p build
	@signoff run signoff/upland_cfg_gates.toml --only gatesim --out $(GATESIM_LANES_OUT) > $(GATESIM_LANES_OUT).log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN) +gatesim|^SIGNOFF' $(GATESIM_LANES_OUT).log; \
	  grep -q '^PASS  *gatesim' $(GATESIM_LANES_OUT).log \
	  || { echo "check-gatesim-lanes: FAIL (see $(GATESIM_LANES_OUT).log)"; exit 1; }
	@echo "check-gatesim-lanes: PASS"
