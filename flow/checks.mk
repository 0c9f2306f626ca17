#==============================================================================
# checks.mk : coverage, four-state reset and scan shift checks
#==============================================================================

VERIF_BUILD := build/verif

.PHONY: check-coverage check-reset-x check-reset-x-bad check-scan-lane check-scan-lane-bad

#------------------------------------------------------------------------------
# Coverage
#------------------------------------------------------------------------------

check-coverage:
	signoff run signoff/upland_cfg.toml --only coverage -j 3 --out $(VERIF_BUILD)/cov_top
	signoff run signoff/cfg_lane.toml --only coverage -j 3 --out $(VERIF_BUILD)/cov_lane

#------------------------------------------------------------------------------
# Four-state reset
#------------------------------------------------------------------------------

check-reset-x:
	scripts/reset_xcheck.sh --out $(VERIF_BUILD)/reset_xcheck

# The check must fail on a lane whose fw_valid has lost its reset.
check-reset-x-bad:
	tests/cases/reset_xcheck_bad/run.sh

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

check-scan-lane: $(LANE_BUILD)/placed.odb
	scripts/scan_shift.sh --database $< --out $(VERIF_BUILD)/scan_lane

# The simulation must fail on a netlist whose chain 1 is cut.
check-scan-lane-bad: $(LANE_BUILD)/placed.odb
	tests/cases/scan_shift_bad/run.sh $<

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

ci: check-coverage check-reset-x check-scan-lane
ci-bad-inputs: check-reset-x-bad check-scan-lane-bad
