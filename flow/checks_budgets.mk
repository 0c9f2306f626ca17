#==============================================================================
# checks_budgets.mk : lane port budgets in all four placements
#==============================================================================

BUDGET_BUILD      ?= build/port_budgets
BUDGET_TOP_DB     ?= $(TOP_BUILD)/final.odb
BUDGET_LANE_DB    ?= $(LANE_BUILD)/final.odb
BUDGET_LANE_VIEWS ?= $(LANE_BUILD)/views
BUDGET_PARASITICS ?= extract
BUDGET_CORNERS    := ss_100C_1v60 ff_n40C_1v95
BUDGET_MODES      := func shift
BUDGET_OPENROAD   := flow/common/openroad.sh -threads 2 -no_init -exit

.PHONY: check-port-budgets check-port-budgets-bad budget-inputs

# The check reads the databases and views as they stand and never builds
# them, so a missing one fails it.
budget-inputs:
	@for path in $(BUDGET_TOP_DB) $(BUDGET_LANE_DB) $(foreach corner,$(BUDGET_CORNERS),$(BUDGET_LANE_VIEWS)/cfg_lane_$(corner).lib); do \
	  test -f $$path || { echo "port_budgets: $$path is missing, so it cannot be checked"; exit 1; }; \
	done

# $(call budget_step,STEP,MODE,CORNER,OUT,LOG,MORE): one session of the script
define budget_step
BUDGET_STEP=$(1) BUDGET_MODE=$(2) BUDGET_CORNER=$(3) BUDGET_OUT=$(4) BUDGET_PARASITICS=$(BUDGET_PARASITICS) \
BUDGET_TOP_DB=$(BUDGET_TOP_DB) BUDGET_LANE_DB=$(BUDGET_LANE_DB) BUDGET_LANE_LIB=$(BUDGET_LANE_VIEWS)/cfg_lane_$(3).lib $(6) \
  $(BUDGET_OPENROAD) scripts/port_budgets.tcl > $(5) 2>&1
endef

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

# The lane's budgets and mean insertion come from a session on the routed
# lane, and each corner's arrivals from a session on the routed top, in each
# mode. Mode func compares the functional ports and mode shift the chain
# ends, and both compare the reset and test inputs. The lane's views are of
# the flow mode, which serves the shift session: an input's arrival needs
# only the pin's load, and scan_out leaves the last flop of a chain, whose
# clock-to-output arc is the same in both modes. Every session runs before
# the verdict.
check-port-budgets: budget-inputs
	@mkdir -p $(BUDGET_BUILD)
	@rm -f $(BUDGET_BUILD)/summary.txt
	@status=0; \
	for mode in $(BUDGET_MODES); do \
	  for corner in $(BUDGET_CORNERS); do \
	    if ! $(call budget_step,lane,$$mode,$$corner,$(BUDGET_BUILD),$(BUDGET_BUILD)/lane_$${mode}_$$corner.log); then \
	      tail -5 $(BUDGET_BUILD)/lane_$${mode}_$$corner.log; \
	      echo "port_budgets: lane $$mode $$corner did not finish" | tee -a $(BUDGET_BUILD)/summary.txt; status=1; continue; \
	    fi; \
	    grep '^port_budgets: lane ' $(BUDGET_BUILD)/lane_$${mode}_$$corner.log; \
	    rm -f $(BUDGET_BUILD)/port_budgets_$${mode}_$$corner.txt; \
	    $(call budget_step,top,$$mode,$$corner,$(BUDGET_BUILD),$(BUDGET_BUILD)/top_$${mode}_$$corner.log) || status=1; \
	    test -f $(BUDGET_BUILD)/port_budgets_$${mode}_$$corner.txt && cat $(BUDGET_BUILD)/port_budgets_$${mode}_$$corner.txt; \
	    grep -E "^port_budgets: $$mode $$corner .* (PASS|FAIL)$$" $(BUDGET_BUILD)/top_$${mode}_$$corner.log >> $(BUDGET_BUILD)/summary.txt \
	      || { tail -5 $(BUDGET_BUILD)/top_$${mode}_$$corner.log; echo "port_budgets: top $$mode $$corner did not finish" | tee -a $(BUDGET_BUILD)/summary.txt; status=1; }; \
	  done; \
	done; \
	exit $$status

#------------------------------------------------------------------------------
# Bad input
#------------------------------------------------------------------------------

# The check must fail on a copy of the lane's constraints whose stream
# inputs allow only 0.5 ns after the lane's mean clock, in all four lanes,
# and on one whose chain ends take the top's own 40% of the shift period, as
# they did before the top's delivery was counted.
check-port-budgets-bad: budget-inputs
	@mkdir -p $(BUDGET_BUILD)/bad $(BUDGET_BUILD)/bad_shift
	sed 's/-max 8\.0 \[get_ports \$$stream_in\]/-max 0.5 [get_ports $$stream_in]/' constraints/cfg_lane.sdc > $(BUDGET_BUILD)/bad/cfg_lane.sdc
	@grep -q -- '-max 0.5 \[get_ports \$$stream_in\]' $(BUDGET_BUILD)/bad/cfg_lane.sdc \
	  || { echo "port_budgets: no stream budget of 8.0 ns to tighten in constraints/cfg_lane.sdc"; exit 1; }
	@$(call budget_step,lane,func,ss_100C_1v60,$(BUDGET_BUILD)/bad,$(BUDGET_BUILD)/bad/lane.log,BUDGET_LANE_SDC=$(BUDGET_BUILD)/bad/cfg_lane.sdc) \
	  || { tail -5 $(BUDGET_BUILD)/bad/lane.log; echo "port_budgets: lane session did not finish on the tightened budgets"; exit 1; }
	@if $(call budget_step,top,func,ss_100C_1v60,$(BUDGET_BUILD)/bad,$(BUDGET_BUILD)/bad/top.log); then \
	  grep '^port_budgets: ' $(BUDGET_BUILD)/bad/top.log | tail -1; \
	  echo "port_budgets passed stream inputs that allow 0.5 ns"; exit 1; \
	elif [ "$$(grep -cE '^  stream +in +[0-9]+/[0-9]+ +\S+ +-?[0-9.]+ +0\.500 +-[0-9.]+  FAIL$$' $(BUDGET_BUILD)/bad/top.log)" = 4 ]; then \
	  grep -E '^port_budgets: u_lane.* max|^  stream ' $(BUDGET_BUILD)/bad/top.log | grep -B1 ' 0\.500 '; \
	  echo "port_budgets failed stream inputs that allow 0.5 ns, as it must"; \
	else tail -10 $(BUDGET_BUILD)/bad/top.log; echo "port_budgets did not finish on the tightened budgets"; exit 1; fi
	sed 's/^set chain_budget \[expr {0\.5 \* \$$lane_period}\]/set chain_budget [expr {0.4 * $$lane_period}]/' constraints/cfg_lane.sdc > $(BUDGET_BUILD)/bad_shift/cfg_lane.sdc
	@grep -q '^set chain_budget \[expr {0\.4 \* \$$lane_period}\]' $(BUDGET_BUILD)/bad_shift/cfg_lane.sdc \
	  || { echo "port_budgets: no chain budget of half the period to tighten in constraints/cfg_lane.sdc"; exit 1; }
	@$(call budget_step,lane,shift,ss_100C_1v60,$(BUDGET_BUILD)/bad_shift,$(BUDGET_BUILD)/bad_shift/lane.log,BUDGET_LANE_SDC=$(BUDGET_BUILD)/bad_shift/cfg_lane.sdc) \
	  || { tail -5 $(BUDGET_BUILD)/bad_shift/lane.log; echo "port_budgets: lane session did not finish on the tightened chain budgets"; exit 1; }
	@if $(call budget_step,top,shift,ss_100C_1v60,$(BUDGET_BUILD)/bad_shift,$(BUDGET_BUILD)/bad_shift/top.log); then \
	  grep '^port_budgets: ' $(BUDGET_BUILD)/bad_shift/top.log | tail -1; \
	  echo "port_budgets passed chain ends that allow 20 ns"; exit 1; \
	elif [ "$$(grep -cE '^  chain +(in|out) +[0-9]+/[0-9]+ +\S+ +-?[0-9.]+ +20\.000 +-[0-9.]+  FAIL$$' $(BUDGET_BUILD)/bad_shift/top.log)" = 8 ]; then \
	  grep -E '^port_budgets: u_lane.* max|^  chain ' $(BUDGET_BUILD)/bad_shift/top.log | grep -B2 ' 20\.000 '; \
	  echo "port_budgets failed chain ends that allow 20 ns, as it must"; \
	else tail -10 $(BUDGET_BUILD)/bad_shift/top.log; echo "port_budgets did not finish on the tightened chain budgets"; exit 1; fi
