#==============================================================================
# upland_cfg_back.mk : top clock tree, routing, GDS and sign-off
#==============================================================================

TOP_BACK_OPENROAD := flow/common/openroad.sh -threads 6 -no_init -exit
TOP_SIGNOFF_OUT   ?= build/signoff/upland_cfg
TOP_LANE_GDS      := build/cfg_lane/final.gds
TOP_SRAM_GDS      := $(KIT_SRAM)/gds/$(SRAM).gds

# The lane's final views replace the estimated ones once the lane flow has
# written them.
TOP_LANE_VIEWS    ?= $(if $(wildcard build/cfg_lane/views/cfg_lane_ss_100C_1v60.lib),build/cfg_lane/views,$(TOP_VIEWS))
export TOP_LANE_VIEWS
TOP_LANE_LIBS     := $(wildcard $(TOP_LANE_VIEWS)/cfg_lane_*.lib)

.PHONY: top-cts top-groute top-route top-final top-gds top-eco top-eco-final top-clock-slew top-signoff

# $(call top_back_openroad,SCRIPT,STAGE): a stage in its own session and log
define top_back_openroad
	$(TOP_BACK_OPENROAD) $(1) > $(TOP_BUILD)/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }
	@grep '^$(2):' $(TOP_BUILD)/$(2).log
endef

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

$(eval $(call top_stamp_outside,cts,$(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_BUILD)/placed.odb constraints/upland_cfg.sdc,$(TOP_LANE_LIBS),$(TOP_LANE_VIEWS)))
$(eval $(call top_stamp_outside,global_route,$(TOP_COMMON) $(TOP_FLOW)/global_route.tcl $(TOP_BUILD)/cts.odb,$(TOP_LANE_LIBS),$(TOP_LANE_VIEWS)))
$(eval $(call top_stamp,route,$(TOP_COMMON) $(TOP_FLOW)/route.tcl $(TOP_BUILD)/global_route.odb,))
$(eval $(call top_stamp_outside,finish,$(TOP_COMMON) $(TOP_FLOW)/finish.tcl $(TOP_BUILD)/route.odb,$(TOP_LANE_LIBS),$(TOP_LANE_VIEWS)))
$(eval $(call top_stamp_outside,gds,$(TOP_FLOW)/gds.py $(TOP_BUILD)/final.def,$(wildcard $(TOP_LANE_GDS)),))

$(TOP_BUILD)/cts.odb: $(TOP_STAMPS)/cts.md5
	$(call top_back_openroad,$(TOP_FLOW)/cts.tcl,cts)

$(TOP_BUILD)/global_route.odb: $(TOP_STAMPS)/global_route.md5
	$(call top_back_openroad,$(TOP_FLOW)/global_route.tcl,global_route)

$(TOP_BUILD)/route.odb: $(TOP_STAMPS)/route.md5
	$(call top_back_openroad,$(TOP_FLOW)/route.tcl,route)

$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/finish.md5
	$(call top_back_openroad,$(TOP_FLOW)/finish.tcl,finish)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.odb

# The lane's GDS is merged when the lane flow has streamed it. Without it
# the top stops at its DEF.
$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds.md5
	@test -f $(TOP_LANE_GDS) || { echo "gds: $(TOP_LANE_GDS) is missing, the top ends at $(TOP_BUILD)/final.def"; exit 1; }
	$(PYTHON_EXE) $(TOP_FLOW)/gds.py $(TOP_BUILD)/final.def $@ upland_cfg $(TOP_SRAM_GDS) $(TOP_LANE_GDS) \
	  > $(TOP_BUILD)/gds.log 2>&1 || { tail -30 $(TOP_BUILD)/gds.log; exit 1; }
	@grep '^gds:' $(TOP_BUILD)/gds.log

top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

#------------------------------------------------------------------------------
# Repair on sign-off's parasitics
#------------------------------------------------------------------------------

# The flow's estimates missed the stream path by 0.3 ns against sign-off's
# extraction. A round of repair reads sign-off's parasitics of final.odb
# (make top-eco TOP_SPEF_DIR=build/signoff/RUN/parasitics), or the kit's
# extraction of it when TOP_SPEF_DIR is empty, and times the lanes by
# TOP_ECO_LANE_VIEWS. These are the lane's global-route views, on which the
# top is placed and routed, so that the top's ECO does not wait for the
# lane's detailed route; flat timing then reads the routed lane. It replaces
# final.odb, .def and .v in place, with its reports in eco/; make top-gds
# then streams the repaired top. It reads the routed top and never builds
# it.
TOP_ECO_LANE_VIEWS ?= build/cfg_lane/views_early

# The finish stage's last detailed route can leave markers that its passes
# no longer clear (run R7: 1,088), so round 1 starts from eco/clean.odb, in
# which the nets of that route's markers are taken up and routed again
# (clean.tcl). The report is that of the finish stage's last antenna round,
# or the route stage's when the finish ran none. Sign-off's parasitics
# (TOP_SPEF_DIR) are those of final.odb, not of the nets routed again here.
$(eval $(call top_stamp,clean,$(TOP_COMMON) $(TOP_FLOW)/clean.tcl $(TOP_FLOW)/route_clean.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/finish.log $(wildcard $(TOP_BUILD)/finish/drc_round*.rpt $(TOP_BUILD)/route/drc.rpt),))

$(TOP_BUILD)/eco/clean.odb: $(TOP_STAMPS)/clean.md5
	@mkdir -p $(TOP_BUILD)/eco
	@drc=$(TOP_BUILD)/route/drc.rpt; \
	round=$$(grep -o 'after repair round [0-9]*' $(TOP_BUILD)/finish.log | tail -1 | awk '{print $$NF}'); \
	if [ -n "$$round" ]; then drc=$(TOP_BUILD)/finish/drc_round$$round.rpt; fi; \
	echo "clean: clearing the markers of $$drc"; \
	TOP_CLEAN_DRC=$$drc TOP_CLEAN_REPORTS=$(TOP_BUILD)/eco/clean \
	  TOP_INPUT=$(TOP_BUILD)/final.odb TOP_OUTPUT=$@ \
	  $(TOP_BACK_OPENROAD) $(TOP_FLOW)/clean.tcl > $(TOP_BUILD)/clean.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/clean.log; exit 1; }
	@grep '^clean:' $(TOP_BUILD)/clean.log

# A second round repairs on the kit's extraction of the first round's
# routes. Run T8's one round left 79 slew pins, most of them on nets that
# its own repair had made. The second round writes eco/round2.odb, and
# final.odb holds the finish stage's result until make top-eco-final has
# run: nothing reads final.odb in between.
# TOP_ECO_EARLY_ROUNDS (0 to 2) sets how many of these rounds run. They
# exist so that the top's repair runs while the lane is still routed; once
# the lane's final views exist, 0 lets the final rounds start from
# eco/clean.odb.
TOP_ECO_EARLY_ROUNDS ?= 2
top-eco: $(TOP_BUILD)/eco/clean.odb
	@test -f $(TOP_BUILD)/final.odb || { echo "eco: $(TOP_BUILD)/final.odb is missing"; exit 1; }
	@mkdir -p $(TOP_BUILD)/eco
	@input=$(TOP_BUILD)/eco/clean.odb; \
	for round in $$(seq 1 $(TOP_ECO_EARLY_ROUNDS)); do \
	  log=$(TOP_BUILD)/eco_round$$round.log; [ $$round -eq 1 ] && log=$(TOP_BUILD)/eco.log; \
	  echo "eco: round $$round on $$input"; \
	  spef=""; [ $$round -eq 1 ] && spef="$(TOP_SPEF_DIR)"; \
	  TOP_SPEF_DIR=$$spef TOP_LANE_VIEWS=$(TOP_ECO_LANE_VIEWS) TOP_ECO_REPORTS=$(TOP_BUILD)/eco/round$$round \
	    TOP_INPUT=$$input TOP_OUTPUT=$(TOP_BUILD)/eco/round$$round.odb \
	    $(TOP_BACK_OPENROAD) $(TOP_FLOW)/eco.tcl > $$log 2>&1 \
	    || { tail -30 $$log; exit 1; }; \
	  grep '^eco:' $$log; \
	  input=$(TOP_BUILD)/eco/round$$round.odb; \
	done

# The last round reads the routed lane's own views. The lane's inputs carry
# about twice the capacitance there that its global-route views give (run
# R3: ctl_inj_frame[0] 0.311 pF against 0.131 pF at ss_100C_1v60), and the
# top's sign-off of run R3 found 29 slew pins at ss_100C_1v60, on nets into
# the lanes, after the two rounds on the early views. It first sizes the
# clock leaf drivers for the clock slew limit at the typical corner
# (clock_leaf.tcl), and then repairs as the rounds above, in up to
# TOP_ECO_FINAL_ROUNDS rounds (3 to 6). Each round times the wires that it
# reads and not those that its own reroute makes: in run T11 the third
# round's reroute left ctl_inj_word[5] at 1.56 ns of slew against 1.5 ns at
# a lane pin, and the fourth round's left 4 slew pins at 1.516 ns and one
# load pin at 199.1 fF against 198.7 fF, each seen by the next round's
# extraction. A round after the third passes its database on unchanged
# when that extraction shows nothing to repair, and the rounds stop there.
# The last round's database then goes through eco_fix.tcl, which moves the
# clock pin of a late scan chain head up its branch. It reads the
# last early round's database (eco/round2.odb, or eco/clean.odb with no
# early round), so it may run again, and writes final.odb. Its log ends
# with the clock pin slew of final.odb at the typical corner on the kit's
# extraction, with the net and driver of each flop pin over the limit.
TOP_ECO_FINAL_INPUT ?= $(TOP_BUILD)/eco/$(if $(filter 0,$(TOP_ECO_EARLY_ROUNDS)),clean,round$(TOP_ECO_EARLY_ROUNDS)).odb
TOP_ECO_FINAL_LANE_VIEWS ?= $(LANE_BUILD)/views
TOP_ECO_FINAL_ROUNDS ?= 4
top-eco-final:
	@for file in $(TOP_ECO_FINAL_INPUT) $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(TOP_ECO_FINAL_LANE_VIEWS)/cfg_lane_$(corner).lib); do \
	  test -f $$file || { echo "eco: $$file is missing"; exit 1; }; done
	TOP_LANE_VIEWS=$(TOP_ECO_FINAL_LANE_VIEWS) TOP_ECO_REPORTS=$(TOP_BUILD)/eco/clock \
	  TOP_INPUT=$(TOP_ECO_FINAL_INPUT) TOP_OUTPUT=$(TOP_BUILD)/eco/clock.odb \
	  $(TOP_BACK_OPENROAD) $(TOP_FLOW)/clock_leaf.tcl > $(TOP_BUILD)/clock_leaf.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/clock_leaf.log; exit 1; }
	@grep '^clock_leaf:' $(TOP_BUILD)/clock_leaf.log
	@input=$(TOP_BUILD)/eco/clock.odb; \
	for round in $$(seq 3 $$((2 + $(TOP_ECO_FINAL_ROUNDS)))); do \
	  skip=$$([ $$round -gt 3 ] && echo 1 || echo 0); \
	  echo "eco: round $$round on $$input"; \
	  TOP_ECO_SKIP_CLEAN=$$skip TOP_LANE_VIEWS=$(TOP_ECO_FINAL_LANE_VIEWS) TOP_ECO_REPORTS=$(TOP_BUILD)/eco/round$$round \
	    TOP_INPUT=$$input TOP_OUTPUT=$(TOP_BUILD)/eco/round$$round.odb \
	    $(TOP_BACK_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/eco_round$$round.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/eco_round$$round.log; exit 1; }; \
	  grep '^eco:' $(TOP_BUILD)/eco_round$$round.log; \
	  input=$(TOP_BUILD)/eco/round$$round.odb; \
	  if grep -q '^eco: nothing to repair' $(TOP_BUILD)/eco_round$$round.log; then break; fi; \
	done; \
	echo "eco_fix: on $$input"; \
	TOP_LANE_VIEWS=$(TOP_ECO_FINAL_LANE_VIEWS) TOP_ECO_REPORTS=$(TOP_BUILD)/eco/fix \
	  TOP_INPUT=$$input TOP_OUTPUT=$(TOP_BUILD)/eco/fix.odb \
	  $(TOP_BACK_OPENROAD) $(TOP_FLOW)/eco_fix.tcl > $(TOP_BUILD)/eco_fix.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/eco_fix.log; exit 1; }
	@grep '^eco_fix:' $(TOP_BUILD)/eco_fix.log
	cp $(TOP_BUILD)/eco/fix.odb $(TOP_BUILD)/final.odb && cp $(TOP_BUILD)/eco/fix.def $(TOP_BUILD)/final.def \
	  && cp $(TOP_BUILD)/eco/fix.v $(TOP_BUILD)/final.v
	TOP_DB=$(TOP_BUILD)/final.odb TOP_CLOCK_SLEW_ROUTED=1 TOP_LANE_VIEWS=$(TOP_ECO_FINAL_LANE_VIEWS) \
	  TOP_CLOCK_SLEW_REPORTS=$(TOP_BUILD)/eco/clock_slew \
	  $(TOP_BACK_OPENROAD) $(TOP_FLOW)/clock_slew.tcl > $(TOP_BUILD)/clock_slew_final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/clock_slew_final.log; exit 1; }
	@grep '^clock_slew:' $(TOP_BUILD)/clock_slew_final.log

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# Clock pin slew at the typical corner, on cts.odb unless given
TOP_SLEW_DB ?= $(TOP_BUILD)/cts.odb
top-clock-slew: $(TOP_SLEW_DB)
	TOP_DB=$(TOP_SLEW_DB) $(TOP_BACK_OPENROAD) $(TOP_FLOW)/clock_slew.tcl > $(TOP_BUILD)/clock_slew.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/clock_slew.log; exit 1; }
	@grep '^clock_slew:' $(TOP_BUILD)/clock_slew.log

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

top-signoff: $(TOP_BUILD)/final.gds
	signoff run signoff/upland_cfg.toml --out $(TOP_SIGNOFF_OUT)
