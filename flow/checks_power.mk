#==============================================================================
# checks_power.mk : idle to sustained power ratio
#==============================================================================

IDLE_POWER_TOP_DB  ?= $(TOP_BUILD)/final.odb
IDLE_POWER_LANE_DB ?= $(LANE_BUILD)/final.odb

.PHONY: check-idle-power check-idle-power-bad

# The check reads the databases as they stand and never builds them; the
# script fails on a missing one.
check-idle-power:
	scripts/idle_power.sh --out build/idle_power/run \
	  --top-database $(IDLE_POWER_TOP_DB) --lane-database $(IDLE_POWER_LANE_DB)

# The check must fail on an idle window whose lanes keep their clock.
check-idle-power-bad:
	tests/cases/idle_power_bad/run.sh $(IDLE_POWER_TOP_DB) $(IDLE_POWER_LANE_DB)

#------------------------------------------------------------------------------
# Gated clock activity, Verilator against Icarus
#------------------------------------------------------------------------------

IDLE_ACTIVITY_BUILD ?= build/idle_activity

.PHONY: check-idle-activity check-idle-activity-bad check-gate-edge

# Verilator at zero delay against Icarus with a 1 ps flop delay, over the
# same port traffic on the same netlists: every clock gate output must rise
# exactly as often in both. Verilator takes its flip-flop primitives from
# scripts/idle_activity/flop_models.v, because with the kit's UDPs it let the
# lanes take ctl_run on the edge that launches it. With them the check passes
# on run R3 (run I1, section 6).
check-idle-activity:
	scripts/idle_activity.sh --out $(IDLE_ACTIVITY_BUILD)/run \
	  --top-database $(IDLE_POWER_TOP_DB) --lane-database $(IDLE_POWER_LANE_DB)

# The comparison must fail when the Icarus replay alone holds one lane gate open.
check-idle-activity-bad:
	tests/cases/idle_activity_bad/run.sh $(IDLE_POWER_TOP_DB) $(IDLE_POWER_LANE_DB) $(IDLE_ACTIVITY_BUILD)/bad

# Edges of the lane, bank and SRAM read gates on the kit's cell models and
# the routed lane's netlist, in both simulators, with a bad input whose lane
# clock pin comes 1 ns late. Verilator runs with the flop models of the
# activity check, and once more with the kit's UDPs, shown and not judged.
check-gate-edge:
	tests/cases/gate_edge/run.sh $(IDLE_POWER_LANE_DB) $(IDLE_ACTIVITY_BUILD)/gate_edge
