#==============================================================================
# checks_budgets.mk : lane port budgets in all four placements
#==============================================================================

BUDGET_BUILD      ?= build/port_budgets
BUDGET_TOP_DB     ?= $(TOP_BUILD)/final.odb
BUDGET_LANE_DB    ?= $(LANE_BUILD)/final.odb
BUDGET_LANE_VIEWS ?= $(LANE_BUILD)/views
BUDGET_PARASITICS ?= extract
BUDGET_CORNERS    := ss_100C_1v60 ff_n40C_1v95
BUDGET_OPENROAD   := openroad -threads 2 -no_init -exit

.PHONY: check-port-budgets check-port-budgets-bad budget-inputs

# The check reads the databases and views as they stand and never builds
# them, so a missing one fails it.
budget-inputs:
	@for path in $(BUDGET_TOP_DB) $(BUDGET_LANE_DB) $(foreach corner,$(BUDGET_CORNERS),$(BUDGET_LANE_VIEWS)/cfg_lane_$(corner).lib); do \
	  test -f $$path || { echo "port_budgets: $$path is missing, so it cannot be checked"; exit 1; }; \
	done

# $(call budget_step,STEP,CORNER,OUT,LOG,MORE): one session of the script
define budget_step
BUDGET_STEP=$(1) BUDGET_CORNER=$(2) BUDGET_OUT=$(3) BUDGET_PARASITICS=$(BUDGET_PARASITICS) \
BUDGET_TOP_DB=$(BUDGET_TOP_DB) BUDGET_LANE_DB=$(BUDGET_LANE_DB) BUDGET_LANE_LIB=$(BUDGET_LANE_VIEWS)/cfg_lane_$(2).lib $(5) \
  $(BUDGET_OPENROAD) scripts/port_budgets.tcl > $(4) 2>&1
endef

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

# The lane's budgets and mean insertion come from a session on the routed
# lane, and each corner's arrivals from a session on the routed top. Both
# corners run before the verdict.
check-port-budgets: budget-inputs
	@mkdir -p $(BUDGET_BUILD)
	@rm -f $(BUDGET_BUILD)/summary.txt
	@status=0; \
	for corner in $(BUDGET_CORNERS); do \
	  if ! $(call budget_step,lane,$$corner,$(BUDGET_BUILD),$(BUDGET_BUILD)/lane_$$corner.log); then \
	    tail -5 $(BUDGET_BUILD)/lane_$$corner.log; \
	    echo "port_budgets: lane $$corner did not finish" | tee -a $(BUDGET_BUILD)/summary.txt; status=1; continue; \
	  fi; \
	  grep '^port_budgets: lane ' $(BUDGET_BUILD)/lane_$$corner.log; \
	  rm -f $(BUDGET_BUILD)/port_budgets_$$corner.txt; \
	  $(call budget_step,top,$$corner,$(BUDGET_BUILD),$(BUDGET_BUILD)/top_$$corner.log) || status=1; \
	  test -f $(BUDGET_BUILD)/port_budgets_$$corner.txt && cat $(BUDGET_BUILD)/port_budgets_$$corner.txt; \
	  grep -E "^port_budgets: func $$corner .* (PASS|FAIL)$$" $(BUDGET_BUILD)/top_$$corner.log >> $(BUDGET_BUILD)/summary.txt \
	    || { tail -5 $(BUDGET_BUILD)/top_$$corner.log; echo "port_budgets: top $$corner did not finish" | tee -a $(BUDGET_BUILD)/summary.txt; status=1; }; \
	done; \
	exit $$status

#------------------------------------------------------------------------------
# Bad input
#------------------------------------------------------------------------------

# The check must fail on a copy of the lane's constraints whose stream
# inputs allow only 0.5 ns after the lane's mean clock, in all four lanes.
check-port-budgets-bad: budget-inputs
	@mkdir -p $(BUDGET_BUILD)/bad
	sed 's/-max 8\.0 \[get_ports \$$stream_in\]/-max 0.5 [get_ports $$stream_in]/' constraints/cfg_lane.sdc > $(BUDGET_BUILD)/bad/cfg_lane.sdc
	@grep -q -- '-max 0.5 \[get_ports \$$stream_in\]' $(BUDGET_BUILD)/bad/cfg_lane.sdc \
	  || { echo "port_budgets: no stream budget of 8.0 ns to tighten in constraints/cfg_lane.sdc"; exit 1; }
	@$(call budget_step,lane,ss_100C_1v60,$(BUDGET_BUILD)/bad,$(BUDGET_BUILD)/bad/lane.log,BUDGET_LANE_SDC=$(BUDGET_BUILD)/bad/cfg_lane.sdc) \
	  || { tail -5 $(BUDGET_BUILD)/bad/lane.log; echo "port_budgets: lane session did not finish on the tightened budgets"; exit 1; }
	@if $(call budget_step,top,ss_100C_1v60,$(BUDGET_BUILD)/bad,$(BUDGET_BUILD)/bad/top.log); then \
	  grep '^port_budgets: ' $(BUDGET_BUILD)/bad/top.log | tail -1; \
	  echo "port_budgets passed stream inputs that allow 0.5 ns"; exit 1; \
	elif [ "$$(grep -cE '^  stream +in +[0-9]+/[0-9]+ +\S+ +-?[0-9.]+ +0\.500 +-[0-9.]+  FAIL$$' $(BUDGET_BUILD)/bad/top.log)" = 4 ]; then \
	  grep -E '^port_budgets: u_lane|^  stream ' $(BUDGET_BUILD)/bad/top.log; \
	  echo "port_budgets failed stream inputs that allow 0.5 ns, as it must"; \
	else tail -10 $(BUDGET_BUILD)/bad/top.log; echo "port_budgets did not finish on the tightened budgets"; exit 1; fi
