#==============================================================================
# ci.mk : the test command of continuous integration
#==============================================================================

CI_OUT := build/ci

# Function at both levels: lock, design, testbench on RTL, mutants
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/cfg_lane.toml --only lock,design,bench,mutants --out $(CI_OUT)/lane_function
	signoff run signoff/upland_cfg.toml --only lock,design,bench,mutants --out $(CI_OUT)/top_function

# Checks that must fail on their bad inputs
ci-bad-inputs: lane-setup-bad lane-check-replicas-merged

ci: ci-function ci-lane ci-bad-inputs ci-top

.PHONY: ci ci-function ci-bad-inputs
