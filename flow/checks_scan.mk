#==============================================================================
# checks_scan.mk : scan shift through the chains of the top
#==============================================================================

SCAN_TOP_BUILD ?= build/scan_top
SCAN_TOP_DB    ?= $(TOP_BUILD)/final.odb
SCAN_LANE_DB   ?= $(LANE_BUILD)/final.odb

.PHONY: check-scan-top check-scan-top-bad scan-top-always

#------------------------------------------------------------------------------
# Database stamps
#------------------------------------------------------------------------------

# The checks read the databases as they stand and never build them. A stamp
# holds the hash of the database that was checked.
# $(call scan_top_stamp,STAMP,DATABASE)
define scan_top_stamp
$(1): scan-top-always
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "$(2) is missing, so it cannot be checked"; exit 1; }
	@tmp=$$$$(mktemp $$@.XXXXXX); sha256sum $(2) > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

scan-top-always:

$(eval $(call scan_top_stamp,$(SCAN_TOP_BUILD)/stamps/upland_cfg,$(SCAN_TOP_DB)))
$(eval $(call scan_top_stamp,$(SCAN_TOP_BUILD)/stamps/cfg_lane,$(SCAN_LANE_DB)))

SCAN_TOP_STAMPS := $(SCAN_TOP_BUILD)/stamps/upland_cfg $(SCAN_TOP_BUILD)/stamps/cfg_lane

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

check-scan-top: $(SCAN_TOP_STAMPS)
	scripts/scan_shift_top.sh --out $(SCAN_TOP_BUILD)/run \
	  --top-database $(SCAN_TOP_DB) --lane-database $(SCAN_LANE_DB) 2>&1 | tee $(SCAN_TOP_BUILD)/scan_shift_top.log

# The check must fail chains 9, 10 and 17 alone on a top netlist whose
# chain 17 is cut and whose lane 2 has its scan outputs 1 and 2 swapped.
check-scan-top-bad: $(SCAN_TOP_STAMPS)
	tests/cases/scan_shift_top_bad/run.sh $(SCAN_TOP_DB) $(SCAN_LANE_DB) $(SCAN_TOP_BUILD)/bad \
	  2>&1 | tee $(SCAN_TOP_BUILD)/scan_shift_top_bad.log
