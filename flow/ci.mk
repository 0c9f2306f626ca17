#==============================================================================
# ci.mk : the test command of continuous integration
#==============================================================================

CI_OUT := build/ci

# Function at both levels: lock, design, testbench on RTL, mutants. The two
# runs go side by side on 7 cores each, and each prints its log once ended.
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/cfg_lane.toml --only lock,design,bench,mutants -j 7 --out $(CI_OUT)/lane_function \
	  > $(CI_OUT)/lane_function.log 2>&1 & lane=$$!; \
	signoff run signoff/upland_cfg.toml --only lock,design,bench,mutants -j 7 --out $(CI_OUT)/top_function \
	  > $(CI_OUT)/top_function.log 2>&1; top=$$?; \
	wait $$lane; lane=$$?; \
	cat $(CI_OUT)/lane_function.log $(CI_OUT)/top_function.log; \
	[ $$lane -eq 0 ] && [ $$top -eq 0 ]

# Checks that must fail on their bad inputs
ci-bad-inputs: lane-setup-bad lane-check-replicas-merged

ci: ci-function ci-lane ci-bad-inputs ci-top

.PHONY: ci ci-function ci-bad-inputs
