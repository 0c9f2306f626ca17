#==============================================================================
# checks_separation.mk : replica separation of the lanes placed at the top
#==============================================================================

SEPARATION_TOP_DB   ?= $(TOP_BUILD)/final.odb
SEPARATION_LANE_DB  ?= $(LANE_BUILD)/final.odb
SEPARATION_OUT      ?= $(TOP_BUILD)/separation
SEPARATION_OPENROAD := flow/common/openroad.sh -threads 1 -no_init -exit

.PHONY: separation-top separation-top-bad

# The check reads the routed top and lane and never builds them, since a
# level built with other settings than make's would be built again.
separation-top:
	@for database in $(SEPARATION_TOP_DB) $(SEPARATION_LANE_DB); do \
	  test -f $$database || { echo "separation-top: $$database is missing"; exit 1; }; \
	done
	@mkdir -p $(SEPARATION_OUT)
	@TOP_SEPARATION_DB=$(SEPARATION_TOP_DB) LANE_SEPARATION_DB=$(SEPARATION_LANE_DB) \
	  $(SEPARATION_OPENROAD) scripts/check_separation_top.tcl > $(SEPARATION_OUT)/check_separation_top.log 2>&1; \
	  status=$$?; grep '^check_separation_top:' $(SEPARATION_OUT)/check_separation_top.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(SEPARATION_OUT)/check_separation_top.log; exit 1; fi

# The check must fail on the same top with a lane whose first u_rep1 flop
# was moved into u_rep0's fence, and its faults must name that flop, so
# that a crash or a missing file does not pass for the failure looked for.
separation-top-bad:
	@for database in $(SEPARATION_TOP_DB) $(SEPARATION_LANE_DB); do \
	  test -f $$database || { echo "separation-top-bad: $$database is missing"; exit 1; }; \
	done
	@mkdir -p $(SEPARATION_OUT)/bad
	LANE_SEPARATION_SOURCE=$(SEPARATION_LANE_DB) LANE_SEPARATION_DB=$(SEPARATION_OUT)/bad/moved.odb \
	$(SEPARATION_OPENROAD) tests/cases/separation_bad/move_cell.tcl > $(SEPARATION_OUT)/bad/move_cell.log 2>&1 \
	  || { tail -20 $(SEPARATION_OUT)/bad/move_cell.log; exit 1; }
	@grep '^move_cell:' $(SEPARATION_OUT)/bad/move_cell.log
	@log=$(SEPARATION_OUT)/bad/check_separation_top.log; \
	moved=$$(sed -n 's/^move_cell: moved \([^ ]*\) to .*/\1/p' $(SEPARATION_OUT)/bad/move_cell.log); \
	if TOP_SEPARATION_DB=$(SEPARATION_TOP_DB) LANE_SEPARATION_DB=$(SEPARATION_OUT)/bad/moved.odb \
	    $(SEPARATION_OPENROAD) scripts/check_separation_top.tcl > $$log 2>&1; then \
	  grep '^check_separation_top:' $$log; \
	  echo "check_separation_top passed a lane with a u_rep1 flop in u_rep0's fence"; exit 1; \
	elif [ -z "$$moved" ] || ! grep -qF " $$moved " $$log || ! grep -q '^check_separation_top: FAIL: [0-9]* faults' $$log; then \
	  tail -20 $$log; \
	  echo "check_separation_top failed without naming the moved flop '$$moved'"; exit 1; \
	else grep '^check_separation_top:' $$log; \
	  echo "check_separation_top failed the moved lane, as it must"; fi
