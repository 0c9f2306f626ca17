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
# Four-state reset on the final netlists
#------------------------------------------------------------------------------

RESET_X_TOP_DB  ?= $(TOP_BUILD)/final.odb
RESET_X_LANE_DB ?= $(LANE_BUILD)/final.odb

.PHONY: check-reset-x-netlist check-reset-x-netlist-bad

# The databases are read as they stand and never built here, so a missing
# one fails the check.
check-reset-x-netlist:
	scripts/reset_xcheck.sh --out $(VERIF_BUILD)/reset_xcheck_netlist \
	  --top-database $(RESET_X_TOP_DB) --lane-database $(RESET_X_LANE_DB)

# The check must fail on a lane netlist whose fw_valid flop has RESET_B
# tied high.
check-reset-x-netlist-bad:
	tests/cases/reset_xcheck_netlist_bad/run.sh $(RESET_X_TOP_DB) $(RESET_X_LANE_DB) \
	  $(VERIF_BUILD)/reset_xcheck_netlist_bad

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

check-scan-lane: $(LANE_BUILD)/placed.odb
	scripts/scan_shift.sh --database $< --out $(VERIF_BUILD)/scan_lane

# The simulation must fail on a netlist whose chain 1 is cut.
check-scan-lane-bad: $(LANE_BUILD)/placed.odb
	tests/cases/scan_shift_bad/run.sh $<

#------------------------------------------------------------------------------
# Testbench waits
#------------------------------------------------------------------------------

.PHONY: check-bench-waits-bad

# The testbench must fail a run whose waits count event ticks, since a stale
# tick ends such a wait a cycle early.
check-bench-waits-bad:
	tests/cases/bench_wait_bad/run.sh $(VERIF_BUILD)/bench_wait_bad

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

ci: check-coverage check-reset-x check-scan-lane
ci-bad-inputs: check-reset-x-bad check-scan-lane-bad check-bench-waits-bad
