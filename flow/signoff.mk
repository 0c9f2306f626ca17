#==============================================================================
# signoff.mk : full rebuild, sign-off and own checks of both levels
#==============================================================================

SIGNOFF_BUILD := build/signoff
SIGNOFF_STEPS := $(SIGNOFF_BUILD)/steps

# The top is placed and routed on the views that the lane writes after its
# global route, so that it can be built while the lane is routed. Its ECO,
# flat timing and sign-off read the routed lane. Every make command of the
# run names the views, so that the top's stamps hold the same text in every
# step and no step builds the top again on other views. The lane itself is
# built with the Makefile's own settings.
SIGNOFF_TOP_VARS := LANE_VIEWS=final LANE_FINAL=$(LANE_BUILD)/views_early TOP_LANE_VIEWS=$(LANE_BUILD)/views_early

# make -n prints each step's commands through its own make command.
SIGNOFF_DRY_RUN := $(findstring n,$(filter-out -%,$(firstword $(MAKEFLAGS))))

.PHONY: signoff signoff-start signoff-top-finish signoff-lane-run signoff-top-run signoff-separation-top

#------------------------------------------------------------------------------
# Steps
#------------------------------------------------------------------------------

# $(call signoff_step,NAME,TARGET,NEEDS): step NAME runs make TARGET once
# every step in NEEDS has ended, if they all passed, and is listed as not run
# otherwise, so a failure stops only the steps that need it. Under make -j2
# the lane's detailed route and the top's build run side by side (8 and 6
# threads). make signoff-step-NAME runs one step alone on the results of
# earlier ones.
define signoff_step
SIGNOFF_NAMES += $(strip $(1))
SIGNOFF_TARGET_$(strip $(1)) := $(strip $(2))
SIGNOFF_NEEDS_$(strip $(1)) := $(strip $(3))
endef

# Lane to global route and its early views, then the top to its finish
# stage on them
$(eval $(call signoff_step, lane-place,           lane-place))
$(eval $(call signoff_step, lane-views-early,     lane-views-early,     lane-place))
$(eval $(call signoff_step, top-place,            top-place,            lane-views-early))
$(eval $(call signoff_step, top-final,            signoff-top-finish,   top-place))

# Lane to GDS, ECO included, and its views of each corner
$(eval $(call signoff_step, lane-final,           lane-final,           lane-views-early))
$(eval $(call signoff_step, lane-gds,             lane-gds,             lane-final))
$(eval $(call signoff_step, lane-views,           lane-views,           lane-final))

# Top ECO on the lane's early views, its last round on the lane's final
# views, and the top's GDS
$(eval $(call signoff_step, top-eco,              top-eco,              top-final))
$(eval $(call signoff_step, top-eco-final,        top-eco-final,        top-eco lane-views))
$(eval $(call signoff_step, top-gds,              top-gds,              top-eco-final lane-gds))

# Sign-off of each level, the lane's run first
$(eval $(call signoff_step, signoff-lane,         signoff-lane-run,     lane-gds lane-views))
$(eval $(call signoff_step, signoff-top,          signoff-top-run,      top-gds lane-views))

# Own checks
$(eval $(call signoff_step, check-reset-x,        check-reset-x))
$(eval $(call signoff_step, check-reset-x-netlist, check-reset-x-netlist, top-eco-final lane-final))
$(eval $(call signoff_step, check-scan-lane,      check-scan-lane,      lane-place))
$(eval $(call signoff_step, lane-check-floorplan, lane-check-floorplan, lane-place))
$(eval $(call signoff_step, lane-separation,      lane-separation,      lane-final))
$(eval $(call signoff_step, separation-top,       signoff-separation-top, top-eco-final lane-final))
$(eval $(call signoff_step, top-check-floorplan,  top-check-floorplan,  top-place))
$(eval $(call signoff_step, check-scan-top,       check-scan-top,       top-eco-final lane-final))
$(eval $(call signoff_step, check-gatesim-lanes,  check-gatesim-lanes,  top-gds lane-views))
$(eval $(call signoff_step, check-flat-timing,    check-flat-timing,    top-eco-final lane-final))
$(eval $(call signoff_step, check-port-budgets,   check-port-budgets,   top-eco-final lane-views))
$(eval $(call signoff_step, check-lookup-bound,   check-lookup-bound,   top-eco-final lane-final))
$(eval $(call signoff_step, check-idle-power,     check-idle-power,     top-eco-final lane-final))
$(eval $(call signoff_step, check-netlist-proof,  check-netlist-proof,  lane-place))

SIGNOFF_STEP_TARGETS := $(addprefix signoff-step-,$(SIGNOFF_NAMES))
.PHONY: $(SIGNOFF_STEP_TARGETS)

# Under make signoff, each step waits for the steps that it needs. A step
# run alone by its own target reads their status files instead.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
.SECONDEXPANSION:
$(SIGNOFF_STEP_TARGETS): signoff-step-%: signoff-start $$(addprefix signoff-step-,$$(SIGNOFF_NEEDS_$$*))
endif

# A step's status file holds its result (pass, FAIL, n/a or not-run) and
# its seconds, and its log the output of its make command. A step is n/a
# when the last line of its log begins "not applicable:".
$(SIGNOFF_STEP_TARGETS): signoff-step-%:
ifeq ($(SIGNOFF_DRY_RUN),)
	@mkdir -p $(SIGNOFF_STEPS)
	+@missing=""; \
	for need in $(SIGNOFF_NEEDS_$*); do \
	  result=""; { read result seconds < $(SIGNOFF_STEPS)/$$need.status; } 2>/dev/null; \
	  [ "$$result" = pass ] || missing="$$missing $$need"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "signoff: $* not run, since$$missing did not pass"; \
	  echo "not-run 0 needs$$missing" > $(SIGNOFF_STEPS)/$*.status; \
	  exit 0; \
	fi; \
	echo "signoff: $* (make $(SIGNOFF_TARGET_$*))"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(SIGNOFF_TOP_VARS) $(SIGNOFF_TARGET_$*) > $(SIGNOFF_STEPS)/$*.log 2>&1; then \
	  result=pass; \
	  grep -v '^ *$$' $(SIGNOFF_STEPS)/$*.log | tail -1 | grep -q '^not applicable:' && result=n/a; \
	else \
	  result=FAIL; \
	fi; \
	echo "$$result $$(( $$(date +%s) - start ))" > $(SIGNOFF_STEPS)/$*.status; \
	echo "signoff: $* $$result"
else
	+$(MAKE) --no-print-directory $(SIGNOFF_TOP_VARS) $(SIGNOFF_TARGET_$*)
endif

signoff-start:
	@mkdir -p $(SIGNOFF_STEPS)
	@rm -f $(SIGNOFF_STEPS)/*.status $(SIGNOFF_STEPS)/*.log $(SIGNOFF_BUILD)/summary.txt

#------------------------------------------------------------------------------
# Step targets
#------------------------------------------------------------------------------

# top-eco repairs final.odb in place. The finish stage therefore writes it
# afresh ahead of every ECO, since a second round on a repaired database
# is not the flow's result.
signoff-top-finish:
	rm -f $(TOP_BUILD)/final.odb
	$(MAKE) --no-print-directory top-final

# Two steps may run at once, so each sign-off run takes 7 cores.
SIGNOFF_JOBS ?= 7

# A run empties its own folder, so its output is kept beside it. Only
# SIGNOFF PASS passes the step: SIGNOFF OPEN exits 0 too.
signoff-lane-run:
	@mkdir -p $(dir $(LANE_SIGNOFF_OUT))
	signoff run signoff/cfg_lane.toml -j $(SIGNOFF_JOBS) --record --out $(LANE_SIGNOFF_OUT) > $(LANE_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A) ' $(LANE_SIGNOFF_OUT).log; tail -1 $(LANE_SIGNOFF_OUT).log; \
	  [ $$status -eq 0 ] && tail -1 $(LANE_SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'

signoff-top-run:
	@mkdir -p $(dir $(TOP_SIGNOFF_OUT))
	signoff run signoff/upland_cfg.toml -j $(SIGNOFF_JOBS) --record --out $(TOP_SIGNOFF_OUT) > $(TOP_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A) ' $(TOP_SIGNOFF_OUT).log; tail -1 $(TOP_SIGNOFF_OUT).log; \
	  [ $$status -eq 0 ] && tail -1 $(TOP_SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'

# lane-separation reads the lane alone, and this step the lane's four
# placements in the routed top.
signoff-separation-top:
	$(MAKE) --no-print-directory separation-top

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

signoff: signoff-start $(SIGNOFF_STEP_TARGETS)
ifeq ($(SIGNOFF_DRY_RUN),)
	@{ echo "# make signoff on commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'), ended $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  printf '%-22s %-8s %7s  %s\n' Step Status Minutes Note; \
	  for step in $(SIGNOFF_NAMES); do \
	    if [ -f $(SIGNOFF_STEPS)/$$step.status ]; then read result seconds note < $(SIGNOFF_STEPS)/$$step.status; \
	    else result=FAIL; seconds=0; note="no status written"; fi; \
	    [ -n "$$note" ] || note=$$(grep -Ev '^ *$$|^make(\[[0-9]+\])?: ' $(SIGNOFF_STEPS)/$$step.log 2>/dev/null | tail -1 | cut -c1-100); \
	    printf '%-22s %-8s %7.1f  %s\n' $$step $$result $$(awk "BEGIN { print $$seconds / 60 }") "$$note"; \
	  done; } | tee $(SIGNOFF_BUILD)/summary.txt
	@failed=$$(awk 'NR > 2 && $$2 != "pass" && $$2 != "n/a" { print $$1 }' $(SIGNOFF_BUILD)/summary.txt); \
	if [ -n "$$failed" ]; then echo "make signoff: failed or not run:" $$failed; exit 1; fi; \
	echo "make signoff: every step passed"
endif
