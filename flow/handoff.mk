#==============================================================================
# handoff.mk : hand-off views of both levels, SRAM pin slew
#==============================================================================

HANDOFF_BUILD    ?= build/handoff
HANDOFF_WORK     := $(HANDOFF_BUILD)/work
HANDOFF_LANE     := $(HANDOFF_BUILD)/cfg_lane
HANDOFF_TOP      := $(HANDOFF_BUILD)/upland_cfg
HANDOFF_OPENROAD := flow/common/openroad.sh -threads 4 -no_init -exit
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The final databases, read as they stand and never built here
HANDOFF_LANE_FINAL ?= $(LANE_BUILD)/final
HANDOFF_TOP_FINAL  ?= $(TOP_BUILD)/final

.PHONY: handoff handoff-lane handoff-top handoff-budget-lib check-budget-lib check-budget-lib-bad sram-slew

# $(call handoff_need,FILES): stop with a message on the first missing file
define handoff_need
	@for file in $(1); do \
	  test -s $$file || { echo "$@: $$file is missing (this target reads it and never builds it)"; exit 1; }; \
	done
endef

# $(call handoff_list,DIR,VIEWS): every view present and not empty, then listed
define handoff_list
	@for file in $(2); do \
	  test -s $(1)/$$file || { echo "handoff: $(1)/$$file was not written"; exit 1; }; \
	done
	@cd $(1) && sha256sum $(2) > SHA256SUMS
	@cd $(1) && ls -l $(2) | awk '{ printf "handoff: %-36s %12d bytes\n", "$(notdir $(1))/" $$9, $$5 }'
endef

#------------------------------------------------------------------------------
# Lane
#------------------------------------------------------------------------------

HANDOFF_LANE_VIEWS := cfg_lane.gds cfg_lane.lef cfg_lane.v cfg_lane_func.sdc cfg_lane_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),cfg_lane_$(corner).lib cfg_lane_budget_$(corner).lib cfg_lane_$(corner).spef)

# $(call handoff_budget_lib,VIEWS,OUT,LOGS): the budget Liberty of every
# corner, from the implementation Liberty of that corner in VIEWS
define handoff_budget_lib
	@mkdir -p $(2) $(3)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) flow/common/budget_lib.py signoff/cfg_lane.toml $(1)/cfg_lane_$$corner.lib $(2)/cfg_lane_budget_$$corner.lib \
	    > $(3)/budget_lib_$$corner.log 2>&1 || { cat $(3)/budget_lib_$$corner.log; exit 1; }; \
	  grep -E '^budget_lib: (cfg_lane_|wrote)' $(3)/budget_lib_$$corner.log; \
	done
endef

# views.tcl writes the Liberty and the kit's extraction of one corner in
# each session, and the abstract in the typical one.
handoff-lane:
	$(call handoff_need,$(HANDOFF_LANE_FINAL).odb $(HANDOFF_LANE_FINAL).def $(HANDOFF_LANE_FINAL).v)
	rm -rf $(HANDOFF_LANE) $(HANDOFF_WORK)/cfg_lane
	mkdir -p $(HANDOFF_LANE) $(HANDOFF_WORK)/cfg_lane
	sha256sum $(HANDOFF_LANE_FINAL).odb $(HANDOFF_LANE_FINAL).def $(HANDOFF_LANE_FINAL).v > $(HANDOFF_LANE)/sources.sha256
	@for scene in slow typical fast; do \
	  LANE_VIEW_CORNER=$$scene LANE_VIEW_DB=$(HANDOFF_LANE_FINAL).odb LANE_VIEW_DIR=$(HANDOFF_WORK)/cfg_lane LANE_THREADS=4 \
	    $(HANDOFF_OPENROAD) $(LANE_FLOW)/views.tcl > $(HANDOFF_WORK)/cfg_lane/views_$$scene.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/cfg_lane/views_$$scene.log; exit 1; }; \
	  grep '^views:' $(HANDOFF_WORK)/cfg_lane/views_$$scene.log; \
	done
	cp $(HANDOFF_WORK)/cfg_lane/cfg_lane.lef $(HANDOFF_WORK)/cfg_lane/cfg_lane_*.lib $(HANDOFF_LANE)/
	$(call handoff_budget_lib,$(HANDOFF_LANE),$(HANDOFF_LANE),$(HANDOFF_WORK)/cfg_lane)
	cp $(HANDOFF_WORK)/cfg_lane/parasitics/slow.spef $(HANDOFF_LANE)/cfg_lane_ss_100C_1v60.spef
	cp $(HANDOFF_WORK)/cfg_lane/parasitics/typical.spef $(HANDOFF_LANE)/cfg_lane_tt_025C_1v80.spef
	cp $(HANDOFF_WORK)/cfg_lane/parasitics/fast.spef $(HANDOFF_LANE)/cfg_lane_ff_n40C_1v95.spef
	$(PYTHON_EXE) $(LANE_FLOW)/gds.py $(HANDOFF_LANE_FINAL).def $(HANDOFF_LANE)/cfg_lane.gds cfg_lane \
	  > $(HANDOFF_WORK)/cfg_lane/gds.log 2>&1 || { tail -30 $(HANDOFF_WORK)/cfg_lane/gds.log; exit 1; }
	@grep '^gds:' $(HANDOFF_WORK)/cfg_lane/gds.log
	cp $(HANDOFF_LANE_FINAL).v $(HANDOFF_LANE)/cfg_lane.v
	$(PYTHON) flow/common/handoff_sdc.py signoff/cfg_lane.toml cfg_lane $(HANDOFF_LANE)
	@for corner in $(HANDOFF_CORNERS); do \
	  awk -v corner=$$corner '/timing_type *: *(min|max)_clock_tree_path/ { type = $$3; sub(/;/, "", type); count = 0 } \
	    type != "" && /values/ { gsub(/[^0-9.]/, ""); value[++count] = $$0; \
	      if (count == 2) { printf "handoff: cfg_lane %s %s rise %.3f fall %.3f ns\n", corner, type, value[1], value[2]; type = ""; found++ } } \
	    END { if (found != 2) { print "handoff: no clock tree paths in " FILENAME; exit 1 } }' \
	    $(HANDOFF_LANE)/cfg_lane_$$corner.lib || exit 1; \
	done
	@sha256sum --quiet -c $(HANDOFF_LANE)/sources.sha256 || { echo "handoff: the lane's database changed while its views were written"; exit 1; }
	$(call handoff_list,$(HANDOFF_LANE),$(HANDOFF_LANE_VIEWS))

#------------------------------------------------------------------------------
# Lane budget Liberty
#------------------------------------------------------------------------------

# The budget Liberty alone, from views already written, such as the lane's
# early ones: make handoff-budget-lib BUDGET_LIB_VIEWS=build/cfg_lane/views_early
BUDGET_LIB_VIEWS ?= $(LANE_BUILD)/views
BUDGET_LIB_OUT   ?= $(HANDOFF_WORK)/budget_lib
handoff-budget-lib:
	$(call handoff_need,$(foreach corner,$(HANDOFF_CORNERS),$(BUDGET_LIB_VIEWS)/cfg_lane_$(corner).lib))
	$(call handoff_budget_lib,$(BUDGET_LIB_VIEWS),$(BUDGET_LIB_OUT),$(BUDGET_LIB_OUT))

# Each budget Liberty in OpenSTA at and beyond its budgets, against the
# implementation Liberty of its corner. The bad target perturbs one value.
BUDGET_CHECK_VIEWS  ?= $(HANDOFF_LANE)
BUDGET_CHECK_BUDGET ?= $(HANDOFF_LANE)
BUDGET_CHECK_WORK   ?= $(HANDOFF_WORK)/budget_check
check-budget-lib:
	tests/cases/budget_lib/run.sh $(BUDGET_CHECK_VIEWS) $(BUDGET_CHECK_BUDGET) $(BUDGET_CHECK_WORK)

check-budget-lib-bad:
	tests/cases/budget_lib/run.sh $(BUDGET_CHECK_VIEWS) $(BUDGET_CHECK_BUDGET) $(BUDGET_CHECK_WORK) bad

#------------------------------------------------------------------------------
# Top
#------------------------------------------------------------------------------

HANDOFF_TOP_VIEWS := upland_cfg.gds upland_cfg.lef upland_cfg.v upland_cfg_func.sdc upland_cfg_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),upland_cfg_$(corner).lib upland_cfg_$(corner).spef)

# The top is timed through the lane's hand-off Liberty and streamed with the
# lane's hand-off GDS, so both levels' views come from one lane database.
handoff-top:
	$(call handoff_need,$(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_FINAL).def $(HANDOFF_TOP_FINAL).v \
	  $(dir $(HANDOFF_TOP_FINAL))views/$(SRAM).lef $(dir $(HANDOFF_TOP_FINAL))views/cfg_lane.lef $(HANDOFF_LANE)/cfg_lane.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/cfg_lane_$(corner).lib))
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/upland_cfg
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/upland_cfg
	sha256sum $(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_FINAL).def $(HANDOFF_TOP_FINAL).v > $(HANDOFF_TOP)/sources.sha256
	@for corner in $(HANDOFF_CORNERS); do \
	  TOP_VIEW_CORNER=$$corner TOP_DB=$(HANDOFF_TOP_FINAL).odb TOP_VIEW_DIR=$(HANDOFF_WORK)/upland_cfg \
	  TOP_LANE_VIEWS=$(HANDOFF_LANE) TOP_THREADS=4 \
	    $(HANDOFF_OPENROAD) $(TOP_FLOW)/views.tcl > $(HANDOFF_WORK)/upland_cfg/views_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/upland_cfg/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(HANDOFF_WORK)/upland_cfg/views_$$corner.log; \
	done
	cp $(HANDOFF_WORK)/upland_cfg/upland_cfg.lef $(HANDOFF_WORK)/upland_cfg/upland_cfg_*.lib \
	  $(HANDOFF_WORK)/upland_cfg/upland_cfg_*.spef $(HANDOFF_TOP)/
	$(PYTHON_EXE) $(TOP_FLOW)/gds.py $(HANDOFF_TOP_FINAL).def $(HANDOFF_TOP)/upland_cfg.gds upland_cfg \
	  $(TOP_SRAM_GDS) $(HANDOFF_LANE)/cfg_lane.gds > $(HANDOFF_WORK)/upland_cfg/gds.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/upland_cfg/gds.log; exit 1; }
	@grep '^gds:' $(HANDOFF_WORK)/upland_cfg/gds.log
	cp $(HANDOFF_TOP_FINAL).v $(HANDOFF_TOP)/upland_cfg.v
	$(PYTHON) flow/common/handoff_sdc.py signoff/upland_cfg.toml upland_cfg $(HANDOFF_TOP)
	@sha256sum --quiet -c $(HANDOFF_TOP)/sources.sha256 || { echo "handoff: the top's database changed while its views were written"; exit 1; }
	$(call handoff_list,$(HANDOFF_TOP),$(HANDOFF_TOP_VIEWS))

handoff:
	$(MAKE) --no-print-directory handoff-lane
	$(MAKE) --no-print-directory handoff-top

#------------------------------------------------------------------------------
# SRAM address and mask slew
#------------------------------------------------------------------------------

# Slew at every addr* and wmask* pin of the banks on the final top, with the
# kit's extraction of each corner and the lane's final views.
SRAM_SLEW_DB         ?= $(HANDOFF_TOP_FINAL).odb
SRAM_SLEW_LANE_VIEWS ?= $(LANE_FINAL)
sram-slew:
	$(call handoff_need,$(SRAM_SLEW_DB) $(foreach corner,$(HANDOFF_CORNERS),$(SRAM_SLEW_LANE_VIEWS)/cfg_lane_$(corner).lib))
	@mkdir -p $(HANDOFF_WORK)/sram_slew
	@for corner in $(HANDOFF_CORNERS); do \
	  TOP_SLEW_CORNER=$$corner TOP_DB=$(SRAM_SLEW_DB) TOP_SLEW_DIR=$(HANDOFF_WORK)/sram_slew \
	  TOP_LANE_VIEWS=$(SRAM_SLEW_LANE_VIEWS) TOP_THREADS=4 \
	    $(HANDOFF_OPENROAD) $(TOP_FLOW)/sram_slew.tcl > $(HANDOFF_WORK)/sram_slew/$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/sram_slew/$$corner.log; exit 1; }; \
	  grep '^sram_slew:' $(HANDOFF_WORK)/sram_slew/$$corner.log; \
	done
