#==============================================================================
# cfg_lane_back.mk : lane clock tree, routing, GDS, views and sign-off
#==============================================================================

LANE_BACK_OPENROAD := flow/common/openroad.sh -threads 6 -no_init -exit
LANE_BACK_SETUP    := $(LANE_SETUP) $(LANE_FLOW)/back_settings.tcl
LANE_VIEW_CORNERS  := slow typical fast
LANE_SIGNOFF_OUT   ?= build/signoff/cfg_lane

# The detailed route runs 12 passes, then the ECO's two rounds of 13
# passes each go on clearing the markers that remain. With the 25 passes of
# release 1.0 the lane's route alone took 4.0 hours (run R3: 108 markers
# after pass 24, 955 after pass 10) and a clean make signoff about seven,
# so a release run did not end within a session. The current placement
# left 2,195 markers after pass 10 in 75 minutes at 6 threads (run L17).
# The ECO sets the margin blockages back, repairs slew, capacitance and
# timing on the routed lane and routes the nets it touched (run L8).
# Antenna rounds stay off: each needs detailed-route passes over the
# congested area of u_rep1, at 4 to 7 minutes a pass.
LANE_ROUTE_ITERATIONS  ?= 11
LANE_ECO               ?= 1
LANE_ECO_SPREAD        ?= 0
LANE_ECO_ROOM_UM       ?= 0
LANE_ECO_MOVE_LIMIT_UM ?= 10
LANE_ECO_ITERATIONS    ?= 12
LANE_REPAIR_ITERATIONS ?= 2
LANE_ANTENNA_ROUNDS    ?= 0

# Settings that a run may override on make's command line, such as a short
# detailed route (LANE_ROUTE_ITERATIONS=3). Each stage's stamp holds only
# the settings that it reads.
lane_settings = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))
LANE_ROUTE_VARS    := $(call lane_settings,LANE_ROUTE_ITERATIONS LANE_ROUTE_THREADS)
LANE_ECO_VARS      := $(call lane_settings,LANE_ECO LANE_ECO_SPREAD LANE_ECO_PAD_UM LANE_ECO_WINDOW_UM LANE_ECO_ROOM_UM \
                        LANE_ECO_ITERATIONS LANE_ECO_THREADS LANE_ROUTE_THREADS LANE_SETUP_MARGIN_NS LANE_HOLD_MARGIN_NS \
                        LANE_ECO_MOVE_LIMIT_UM \
                        LANE_SLEW_MARGIN_PCT LANE_CAP_MARGIN_PCT)
LANE_FINISH_VARS   := $(call lane_settings,LANE_ANTENNA_ROUNDS LANE_REPAIR_ITERATIONS LANE_ROUTE_THREADS LANE_FINISH_LOAD_ROUNDS \
                        LANE_FINISH_CAP_MARGIN_PCT)
# The clock tree and global route take the repair margins and the layer
# adjustments, and the placement settings through their legalization.
LANE_TREE_VARS     := $(LANE_VARS) $(call lane_settings,LANE_SETUP_MARGIN_NS LANE_HOLD_MARGIN_NS LANE_SLEW_MARGIN_PCT \
                        LANE_CAP_MARGIN_PCT LANE_LAYER_ADJUST LANE_GRT_ANTENNA_ITERATIONS)
LANE_BACK_NAMES    := LANE_ROUTE_ITERATIONS LANE_ROUTE_THREADS LANE_GRT_ANTENNA_ITERATIONS LANE_ANTENNA_ROUNDS \
                      LANE_SETUP_MARGIN_NS LANE_HOLD_MARGIN_NS LANE_SLEW_MARGIN_PCT LANE_CAP_MARGIN_PCT LANE_ECO \
                      LANE_ECO_SPREAD LANE_ECO_PAD_UM LANE_ECO_WINDOW_UM LANE_ECO_ROOM_UM LANE_ECO_MOVE_LIMIT_UM LANE_ECO_ITERATIONS \
                      LANE_ECO_THREADS LANE_REPAIR_ITERATIONS LANE_LAYER_ADJUST LANE_FINISH_LOAD_ROUNDS LANE_FINISH_CAP_MARGIN_PCT
$(foreach name,$(filter $(LANE_BACK_NAMES),$(.VARIABLES)),$(eval export $(name)))

.PHONY: lane-views-early lane-cts lane-global-route lane-route lane-eco lane-final lane-gds lane-views lane-signoff \
        lane-separation lane-separation-bad

# $(call lane_back_openroad,SCRIPT,LOG): a stage in its own session, with its log
define lane_back_openroad
	@mkdir -p $(LANE_LOGS)
	$(LANE_BACK_OPENROAD) $(1) > $(LANE_LOGS)/$(2).log 2>&1 || { tail -30 $(LANE_LOGS)/$(2).log; exit 1; }
	@grep '^$(2):' $(LANE_LOGS)/$(2).log
endef

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

LANE_ROUTE_INPUTS := $(LANE_BUILD)/global_route.odb $(LANE_BUILD)/global_route.guide
$(eval $(call lane_stamp,cts,$(LANE_BACK_SETUP) $(LANE_FLOW)/cts.tcl $(LANE_BUILD)/placed.odb constraints/cfg_lane.sdc,$(LANE_TREE_VARS)))
$(eval $(call lane_stamp,global_route,$(LANE_BACK_SETUP) $(LANE_FLOW)/global_route.tcl $(LANE_BUILD)/cts.odb,$(LANE_TREE_VARS)))
$(eval $(call lane_stamp,route,$(LANE_BACK_SETUP) $(LANE_FLOW)/route.tcl $(LANE_ROUTE_INPUTS),$(LANE_ROUTE_VARS)))
$(eval $(call lane_stamp,eco,$(LANE_BACK_SETUP) $(LANE_FLOW)/eco.tcl $(LANE_BUILD)/route.odb $(LANE_BUILD)/reports/route_drc.rpt constraints/cfg_lane.sdc,$(LANE_ECO_VARS)))
$(eval $(call lane_stamp,finish,$(LANE_BACK_SETUP) $(LANE_FLOW)/finish.tcl $(LANE_BUILD)/eco.odb,$(LANE_FINISH_VARS)))
$(eval $(call lane_stamp,gds,$(LANE_FLOW)/gds.py $(LANE_BUILD)/final.def,))
$(eval $(call lane_stamp,views,$(LANE_BACK_SETUP) $(LANE_FLOW)/views.tcl $(LANE_FLOW)/model.py $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.v constraints/cfg_lane.sdc,))

$(LANE_BUILD)/cts.odb: $(LANE_STAMPS)/cts.sha
	$(call lane_back_openroad,$(LANE_FLOW)/cts.tcl,cts)

$(LANE_BUILD)/global_route.odb: $(LANE_STAMPS)/global_route.sha
	$(call lane_back_openroad,$(LANE_FLOW)/global_route.tcl,global_route)

# The route reads the guides that global route writes beside its database.
$(filter-out %.odb,$(LANE_ROUTE_INPUTS)): $(LANE_BUILD)/global_route.odb
	@test -f $@ || { echo "$@ is missing"; exit 1; }

$(LANE_BUILD)/route.odb: $(LANE_STAMPS)/route.sha
	$(call lane_back_openroad,$(LANE_FLOW)/route.tcl,route)

# The route's markers, which the ECO reads, come with the routed database.
$(LANE_BUILD)/reports/route_drc.rpt: $(LANE_BUILD)/route.odb
	@test -f $@ || { echo "$@ is missing"; exit 1; }

# Two rounds: the second repairs on the kit's extraction of the first
# round's routes. One round of run R1 ended at -2.566 ns of setup, on nets
# that its own reroute had lengthened.
$(LANE_BUILD)/eco.odb: $(LANE_STAMPS)/eco.sha
	@mkdir -p $(LANE_LOGS)
	LANE_ECO_OUTPUT=eco_round1 $(LANE_BACK_OPENROAD) $(LANE_FLOW)/eco.tcl > $(LANE_LOGS)/eco.log 2>&1 \
	  || { tail -30 $(LANE_LOGS)/eco.log; exit 1; }
	@grep '^eco:' $(LANE_LOGS)/eco.log
	LANE_ECO_INPUT=eco_round1 LANE_ECO_MARKERS=$(LANE_BUILD)/reports/eco_round1_drc.rpt \
	  $(LANE_BACK_OPENROAD) $(LANE_FLOW)/eco.tcl > $(LANE_LOGS)/eco_round2.log 2>&1 \
	  || { tail -30 $(LANE_LOGS)/eco_round2.log; exit 1; }
	@grep '^eco:' $(LANE_LOGS)/eco_round2.log

$(LANE_BUILD)/final.odb: $(LANE_STAMPS)/finish.sha
	$(call lane_back_openroad,$(LANE_FLOW)/finish.tcl,finish)

$(LANE_BUILD)/final.def: $(LANE_BUILD)/final.odb

$(LANE_BUILD)/final.gds: $(LANE_STAMPS)/gds.sha
	@mkdir -p $(LANE_LOGS)
	$(PYTHON_EXE) $(LANE_FLOW)/gds.py $(LANE_BUILD)/final.def $@ cfg_lane > $(LANE_LOGS)/gds.log 2>&1 || { tail -30 $(LANE_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(LANE_LOGS)/gds.log

# One corner per session: with several loaded, every view takes the slow
# corner's clock-to-output.
$(LANE_BUILD)/views/cfg_lane.lef: $(LANE_STAMPS)/views.sha
	@mkdir -p $(LANE_LOGS)
	@for corner in $(LANE_VIEW_CORNERS); do \
	  LANE_VIEW_CORNER=$$corner $(LANE_BACK_OPENROAD) $(LANE_FLOW)/views.tcl > $(LANE_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -30 $(LANE_LOGS)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(LANE_LOGS)/views_$$corner.log; \
	done
	$(PYTHON_EXE) $(LANE_FLOW)/model.py $(LANE_BUILD)/final.v $(LANE_BUILD)/model.v

# Views of the lane after global route, with estimated wires, let the top
# start ahead of the lane's detailed route. Same outline and pins as the
# final views.
$(eval $(call lane_stamp,views_early,$(LANE_BACK_SETUP) $(LANE_FLOW)/views.tcl $(LANE_BUILD)/global_route.odb constraints/cfg_lane.sdc,))

$(LANE_BUILD)/views_early/cfg_lane.lef: $(LANE_STAMPS)/views_early.sha
	@mkdir -p $(LANE_LOGS) $(LANE_BUILD)/views_early
	@for corner in $(LANE_VIEW_CORNERS); do \
	  LANE_VIEW_CORNER=$$corner LANE_VIEW_DB=$(LANE_BUILD)/global_route.odb LANE_VIEW_PARASITICS=estimate \
	  LANE_VIEW_DIR=$(LANE_BUILD)/views_early $(LANE_BACK_OPENROAD) $(LANE_FLOW)/views.tcl > $(LANE_LOGS)/views_early_$$corner.log 2>&1 \
	    || { tail -30 $(LANE_LOGS)/views_early_$$corner.log; exit 1; }; \
	  grep '^views:' $(LANE_LOGS)/views_early_$$corner.log; \
	done

lane-views-early: $(LANE_BUILD)/views_early/cfg_lane.lef
lane-cts: $(LANE_BUILD)/cts.odb
lane-global-route: $(LANE_BUILD)/global_route.odb
lane-route: $(LANE_BUILD)/route.odb
lane-eco: $(LANE_BUILD)/eco.odb
lane-final: $(LANE_BUILD)/final.odb
lane-gds: $(LANE_BUILD)/final.gds
lane-views: $(LANE_BUILD)/views/cfg_lane.lef

#------------------------------------------------------------------------------
# Checks and sign-off
#------------------------------------------------------------------------------

# The checks read the routed lane and never build it, since a lane built
# with other settings than make's would be built again.
lane-separation:
	@test -f $(LANE_BUILD)/final.odb || { echo "lane-separation: $(LANE_BUILD)/final.odb is missing"; exit 1; }
	$(call lane_back_openroad,scripts/check_separation_lane.tcl,check_separation_lane)

# The check must fail on a lane with one u_rep1 flop moved into u_rep0's fence.
lane-separation-bad:
	@test -f $(LANE_BUILD)/final.odb || { echo "lane-separation-bad: $(LANE_BUILD)/final.odb is missing"; exit 1; }
	@mkdir -p $(LANE_BUILD)/separation_bad
	LANE_SEPARATION_SOURCE=$(LANE_BUILD)/final.odb LANE_SEPARATION_DB=$(LANE_BUILD)/separation_bad/moved.odb \
	$(LANE_BACK_OPENROAD) tests/cases/separation_bad/move_cell.tcl > $(LANE_BUILD)/separation_bad/move_cell.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/separation_bad/move_cell.log; exit 1; }
	@grep '^move_cell:' $(LANE_BUILD)/separation_bad/move_cell.log
	@if LANE_SEPARATION_DB=$(LANE_BUILD)/separation_bad/moved.odb $(LANE_BACK_OPENROAD) scripts/check_separation_lane.tcl \
	    > $(LANE_BUILD)/separation_bad/check_separation_lane.log 2>&1; then \
	  grep '^check_separation_lane:' $(LANE_BUILD)/separation_bad/check_separation_lane.log; \
	  echo "check_separation_lane passed a lane with a u_rep1 cell in u_rep0's fence"; exit 1; \
	else grep '^check_separation_lane:' $(LANE_BUILD)/separation_bad/check_separation_lane.log; \
	  echo "check_separation_lane failed the bad lane, as it must"; fi

lane-signoff: $(LANE_BUILD)/final.gds $(LANE_BUILD)/views/cfg_lane.lef
	signoff run signoff/cfg_lane.toml --out $(LANE_SIGNOFF_OUT)
