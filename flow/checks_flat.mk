#==============================================================================
# checks_flat.mk : flat timing and golden lookup bound
#==============================================================================

FLAT_BUILD      ?= build/flat_timing
FLAT_LANE_DB    ?= build/cfg_lane/final.odb
FLAT_TOP_DB     ?= build/upland_cfg/final.odb
FLAT_PARASITICS ?= extract
FLAT_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_MODES      := func shift
FLAT_LEVELS     := cfg_lane upland_cfg
FLAT_OPENROAD   := flow/common/openroad.sh -threads 2 -no_init -exit
FLAT_SRAM_LIB   := $(FLAT_BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
FLAT_LANES      := u_lane_nw u_lane_ne u_lane_sw u_lane_se

LOOKUP_BUILD    ?= build/lookup_bound
LOOKUP_TOP_DB   ?= build/upland_cfg/final.odb
LOOKUP_LANE_DB  ?= build/cfg_lane/final.odb
LOOKUP_LIBS     := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib

.PHONY: check-flat-timing check-flat-timing-bad check-lookup-bound check-lookup-bound-bad flat-always

#------------------------------------------------------------------------------
# Database stamps
#------------------------------------------------------------------------------

# The checks read the databases as they stand and never build them. A stamp
# holds a database's hash and changes only with its content, so the netlists
# and parasitics are written again for a new database alone.
# $(call flat_stamp,STAMP,DATABASE)
define flat_stamp
$(1): flat-always
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "$(2) is missing, so it cannot be checked"; exit 1; }
	@tmp=$$$$(mktemp $$@.XXXXXX); sha256sum $(2) > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

flat-always:

$(eval $(call flat_stamp,$(FLAT_BUILD)/stamps/cfg_lane,$(FLAT_LANE_DB)))
$(eval $(call flat_stamp,$(FLAT_BUILD)/stamps/upland_cfg,$(FLAT_TOP_DB)))
$(eval $(call flat_stamp,$(LOOKUP_BUILD)/stamps/cfg_lane,$(LOOKUP_LANE_DB)))
$(eval $(call flat_stamp,$(LOOKUP_BUILD)/stamps/upland_cfg,$(LOOKUP_TOP_DB)))

#------------------------------------------------------------------------------
# Flat timing
#------------------------------------------------------------------------------

# The SRAM's only view is typical. Its 40 ps limit on address and mask pins,
# which no kit cell meets, is dropped from the run-time copy, so those pins
# are held to the SDC's limit.
$(FLAT_SRAM_LIB): $(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@if grep -q 'max_transition *: *0\.04' $@; then echo "flat_timing: 40 ps limit left in $@"; rm $@; exit 1; fi

# One session per level and corner writes the netlist and the SPEF.
$(FLAT_BUILD)/%/cfg_lane.spef: $(FLAT_BUILD)/stamps/cfg_lane scripts/flat_timing/parasitics.tcl
	@mkdir -p $(@D)
	FLAT_DB=$(FLAT_LANE_DB) FLAT_CORNER=$* FLAT_OUT=$(@D) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	$(FLAT_OPENROAD) scripts/flat_timing/parasitics.tcl > $(@D)/cfg_lane_parasitics.log 2>&1 \
	  || { tail -20 $(@D)/cfg_lane_parasitics.log; exit 1; }
	@grep '^parasitics:' $(@D)/cfg_lane_parasitics.log

$(FLAT_BUILD)/%/upland_cfg.spef: $(FLAT_BUILD)/stamps/upland_cfg scripts/flat_timing/parasitics.tcl
	@mkdir -p $(@D)
	FLAT_DB=$(FLAT_TOP_DB) FLAT_CORNER=$* FLAT_OUT=$(@D) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	$(FLAT_OPENROAD) scripts/flat_timing/parasitics.tcl > $(@D)/upland_cfg_parasitics.log 2>&1 \
	  || { tail -20 $(@D)/upland_cfg_parasitics.log; exit 1; }
	@grep '^parasitics:' $(@D)/upland_cfg_parasitics.log

$(FLAT_BUILD)/%/upland_cfg_flat.spef: $(FLAT_BUILD)/%/upland_cfg.spef $(FLAT_BUILD)/%/cfg_lane.spef scripts/flat_timing/stitch_spef.py
	$(PYTHON) scripts/flat_timing/stitch_spef.py --top $(@D)/upland_cfg.spef \
	  $(foreach lane,$(FLAT_LANES),--block $(lane)=$(@D)/cfg_lane.spef) --out $@ | tee $(@D)/stitch.log

# The SPEF of each level is kept for the bad inputs and for the next run.
.PRECIOUS: $(FLAT_BUILD)/%/cfg_lane.spef $(FLAT_BUILD)/%/upland_cfg.spef $(FLAT_BUILD)/%/upland_cfg_flat.spef

FLAT_INPUTS := $(FLAT_SRAM_LIB) $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(corner)/cfg_lane.spef $(FLAT_BUILD)/$(corner)/upland_cfg_flat.spef)

# Every level, corner and mode runs before the verdict, so one miss does not
# hide the others.
check-flat-timing: $(FLAT_INPUTS)
	@rm -f $(FLAT_BUILD)/summary.txt
	@status=0; \
	for corner in $(FLAT_CORNERS); do for level in $(FLAT_LEVELS); do for mode in $(FLAT_MODES); do \
	  log=$(FLAT_BUILD)/$$corner/$${level}_$$mode.log; \
	  FLAT_LEVEL=$$level FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_DIR=$(FLAT_BUILD)/$$corner \
	  FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	    $(FLAT_OPENROAD) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -q "^flat_timing: $$level $$corner $$mode .* PASS$$" $$log || status=1; \
	  grep '^flat_timing: ' $$log | tail -1 | tee -a $(FLAT_BUILD)/summary.txt; \
	  grep -q "^flat_timing: $$level $$corner $$mode " $$log || { tail -5 $$log; echo "flat_timing: $$level $$corner $$mode did not finish" | tee -a $(FLAT_BUILD)/summary.txt; }; \
	done; done; done; \
	exit $$status

# Each bad input must fail: a lane clock cut to 5 ns, a missing SPEF, the
# top's SPEF read for the lane, and the top with one lane left out of its SPEF.
check-flat-timing-bad: $(FLAT_SRAM_LIB) $(FLAT_BUILD)/ss_100C_1v60/cfg_lane.spef $(FLAT_BUILD)/ss_100C_1v60/upland_cfg.spef
	FLAT_PARASITICS=$(FLAT_PARASITICS) tests/cases/flat_timing_bad/run.sh $(FLAT_BUILD)

#------------------------------------------------------------------------------
# Golden lookup bound
#------------------------------------------------------------------------------

$(LOOKUP_BUILD)/upland_cfg.v: $(LOOKUP_BUILD)/stamps/upland_cfg
	@mkdir -p $(@D)
	NETLIST_DB=$(LOOKUP_TOP_DB) NETLIST_OUT=$@ $(FLAT_OPENROAD) scripts/lookup_bound/write_netlist.tcl > $(@D)/upland_cfg_netlist.log 2>&1 \
	  || { tail -20 $(@D)/upland_cfg_netlist.log; exit 1; }

$(LOOKUP_BUILD)/cfg_lane.v: $(LOOKUP_BUILD)/stamps/cfg_lane
	@mkdir -p $(@D)
	NETLIST_DB=$(LOOKUP_LANE_DB) NETLIST_OUT=$@ $(FLAT_OPENROAD) scripts/lookup_bound/write_netlist.tcl > $(@D)/cfg_lane_netlist.log 2>&1 \
	  || { tail -20 $(@D)/cfg_lane_netlist.log; exit 1; }

check-lookup-bound: $(LOOKUP_BUILD)/upland_cfg.v $(LOOKUP_BUILD)/cfg_lane.v
	$(PYTHON) scripts/lookup_bound.py --top $(LOOKUP_BUILD)/upland_cfg.v --lane $(LOOKUP_BUILD)/cfg_lane.v \
	  $(foreach lib,$(LOOKUP_LIBS),--liberty $(lib)) | tee $(LOOKUP_BUILD)/lookup_bound.txt

# The check must fail on two netlists with one extra register each: on the
# return from bank 1 to lane 2 alone, and on the request from lane 1 to bank 3.
check-lookup-bound-bad: $(LOOKUP_BUILD)/upland_cfg.v $(LOOKUP_BUILD)/cfg_lane.v
	tests/cases/lookup_bound_bad/run.sh $(LOOKUP_BUILD) $(LOOKUP_LIBS)
