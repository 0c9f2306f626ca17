#==============================================================================
# Makefile : Upland-CFG implementation flow
#==============================================================================

SHELL        := bash
.SHELLFLAGS  := -o pipefail -c
PYTHON       := python3
OPENROAD     := flow/common/openroad.sh -threads 4 -no_init -exit
KIT_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export TMPDIR := /tmp

# The test command of continuous integration is 'make ci' (flow/ci.mk).
.DEFAULT_GOAL := ci

#==============================================================================
# Lane
#==============================================================================

LANE_BUILD   ?= build/cfg_lane
LANE_FLOW    := flow/cfg_lane
LANE_STAMPS  := $(LANE_BUILD)/stamps
LANE_LOGS    := $(LANE_BUILD)/logs

# Until the lane's RTL lands the flow can run on another design file with
# the same ports: make lane-place LANE_JSON=path/to/design.json
LANE_JSON    ?= designs/cfg_lane.json
LANE_RTL     := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_JSON) 2>/dev/null)

# Settings that a run may override on make's command line, such as the
# channel width of a check's bad input (LANE_CHANNEL_UM=18). The ECO's own
# settings are left out: the back end exports them, so a make below make
# signoff saw LANE_ECO_ROOM_UM and one run from the shell did not, and the
# two disagreed on every stamp from the floorplan on (run R3).
LANE_FRONT_NAMES := $(filter-out LANE_ECO_%,$(filter LANE_%_UM LANE_UTILIZATION LANE_ASPECT LANE_BAND_ROWS LANE_PLACE_DENSITY LANE_PLACE_ROUTABILITY LANE_PAD_SITES LANE_DETAIL_PAD_SITES LANE_PAD_PIN_DENSITY LANE_PAD_PIN_MASTER LANE_PAD_PIN_SITES LANE_PAD_PIN_BIN_UM LANE_PLACE_PAD_SITES LANE_ARRANGEMENT LANE_BUFFER_ARRAY LANE_MIDDLE_ROWS,$(.VARIABLES)))
LANE_VARS    := $(foreach name,$(sort $(LANE_FRONT_NAMES)),$(name)=$($(name)))
LANE_SETUP   := $(LANE_FLOW)/settings.tcl flow/common/kit.tcl flow/common/openroad.sh

export LANE_BUILD_DIR := $(LANE_BUILD)
$(foreach name,$(LANE_FRONT_NAMES),$(eval export $(name)))

.PHONY: lane-synth lane-scan lane-floorplan lane-pdn lane-place lane-report lane-setup lane-setup-bad \
        lane-early lane-check-floorplan lane-check-floorplan-bad lane-check-replicas \
        lane-check-replicas-merged lane-image ci-lane lane-clean lane-always

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes. A stage's output depends on its stamp alone, so it runs again
# on new content and never on a date.
# $(call lane_stamp,NAME,FILES,TEXT)
define lane_stamp
$(LANE_STAMPS)/$(1).sha: lane-always $(2)
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX); { sha256sum $(2) && echo '$(3)'; } | sha256sum > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

lane-always:

# $(call lane_openroad,SCRIPT,LOG): a stage in its own session, with its log
define lane_openroad
	@mkdir -p $(LANE_LOGS)
	$(OPENROAD) $(1) > $(LANE_LOGS)/$(2).log 2>&1 || { tail -30 $(LANE_LOGS)/$(2).log; exit 1; }
endef

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

LANE_SYNTH_ENV := SYNTH_TOP=cfg_lane SYNTH_DESIGN_JSON=$(LANE_JSON) SYNTH_KEEP=cfg_replica \
  SYNTH_LIBERTY=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  SYNTH_DONT_USE="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*" \
  SYNTH_ABC_SCRIPT=flow/common/abc_delay.script SYNTH_PERIOD_PS=13333

$(eval $(call lane_stamp,synth,flow/common/synth.tcl flow/common/abc_delay.script flow/common/majority_map.v $(LANE_JSON) $(LANE_RTL),$(LANE_SYNTH_ENV)))

$(LANE_BUILD)/synth.v: $(LANE_STAMPS)/synth.sha
	@mkdir -p $(LANE_BUILD)/synth $(LANE_LOGS)
	$(LANE_SYNTH_ENV) SYNTH_OUT=$@ SYNTH_REPORTS=$(LANE_BUILD)/synth \
	yosys -q -l $(LANE_LOGS)/synth.log -c flow/common/synth.tcl
	$(PYTHON) $(LANE_FLOW)/cell_count.py $(LANE_BUILD)/synth/stat.json | tee $(LANE_BUILD)/synth/cells.txt

#------------------------------------------------------------------------------
# Scan, floorplan, power grid and placement
#------------------------------------------------------------------------------

$(eval $(call lane_stamp,scan,flow/common/kit.tcl flow/common/openroad.sh flow/common/scan.tcl $(LANE_BUILD)/synth.v,))
$(eval $(call lane_stamp,floorplan,$(LANE_SETUP) $(LANE_FLOW)/floorplan.tcl $(LANE_BUILD)/scan.odb,$(LANE_VARS)))
$(eval $(call lane_stamp,pdn,$(LANE_SETUP) $(LANE_FLOW)/pdn.tcl $(LANE_BUILD)/floorplan.odb,$(LANE_VARS)))
$(eval $(call lane_stamp,place,$(LANE_SETUP) $(LANE_FLOW)/place.tcl $(LANE_BUILD)/pdn.odb constraints/cfg_lane.sdc,$(LANE_VARS)))
$(eval $(call lane_stamp,report,$(LANE_SETUP) $(LANE_FLOW)/report.tcl $(LANE_BUILD)/placed.odb constraints/cfg_lane.sdc,))

$(LANE_BUILD)/scan.odb: $(LANE_STAMPS)/scan.sha
	@mkdir -p $(LANE_LOGS)
	SCAN_TOP=cfg_lane SCAN_NETLIST=$(LANE_BUILD)/synth.v SCAN_OUT=$@ \
	$(OPENROAD) flow/common/scan.tcl > $(LANE_LOGS)/scan.log 2>&1 || { tail -30 $(LANE_LOGS)/scan.log; exit 1; }
	@grep '^scan:' $(LANE_LOGS)/scan.log

$(LANE_BUILD)/floorplan.odb: $(LANE_STAMPS)/floorplan.sha
	$(call lane_openroad,$(LANE_FLOW)/floorplan.tcl,floorplan)
	@grep '^floorplan:' $(LANE_LOGS)/floorplan.log

$(LANE_BUILD)/pdn.odb: $(LANE_STAMPS)/pdn.sha
	$(call lane_openroad,$(LANE_FLOW)/pdn.tcl,pdn)
	@grep '^pdn:' $(LANE_LOGS)/pdn.log

$(LANE_BUILD)/placed.odb: $(LANE_STAMPS)/place.sha
	$(call lane_openroad,$(LANE_FLOW)/place.tcl,place)
	@grep '^place:' $(LANE_LOGS)/place.log

$(LANE_BUILD)/reports/placed_func.txt: $(LANE_STAMPS)/report.sha
	$(call lane_openroad,$(LANE_FLOW)/report.tcl,report)
	@head -8 $@

lane-synth: $(LANE_BUILD)/synth.v
lane-scan: $(LANE_BUILD)/scan.odb
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-pdn: $(LANE_BUILD)/pdn.odb
lane-place: $(LANE_BUILD)/placed.odb
lane-report: $(LANE_BUILD)/reports/placed_func.txt

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

lane-setup: $(LANE_BUILD)/placed.odb
	@mkdir -p $(LANE_LOGS)
	@for mode in func shift flow; do \
	  LANE_CHECK_MODE=$$mode $(OPENROAD) $(LANE_FLOW)/check_setup.tcl > $(LANE_LOGS)/check_setup_$$mode.log 2>&1; \
	  status=$$?; grep '^check_setup:' $(LANE_LOGS)/check_setup_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -30 $(LANE_LOGS)/check_setup_$$mode.log; exit 1; fi; \
	done

# The setup check must fail on constraints that name a port the lane lacks.
lane-setup-bad: $(LANE_BUILD)/placed.odb
	@mkdir -p $(LANE_BUILD)/bad_sdc
	sed 's/\[get_ports \$$control_in\]/[get_ports [concat $$control_in ctl_missing]]/' constraints/cfg_lane.sdc > $(LANE_BUILD)/bad_sdc/cfg_lane.sdc
	@if LANE_SDC=$(LANE_BUILD)/bad_sdc/cfg_lane.sdc $(OPENROAD) $(LANE_FLOW)/check_setup.tcl \
	    > $(LANE_BUILD)/bad_sdc/check_setup.log 2>&1; then \
	  echo "check_setup passed constraints with an unmatched port"; exit 1; \
	else grep -E 'STA-|^check_setup:' $(LANE_BUILD)/bad_sdc/check_setup.log; \
	  echo "check_setup failed the bad constraints, as it must"; fi

lane-check-floorplan: $(LANE_BUILD)/placed.odb
	$(call lane_openroad,scripts/check_floorplan_lane.tcl,check_floorplan)
	@grep '^check_floorplan_lane:' $(LANE_LOGS)/check_floorplan.log

# The check must fail on a lane whose channels are 18 um wide.
lane-check-floorplan-bad:
	$(MAKE) --no-print-directory LANE_BUILD=$(LANE_BUILD)/bad LANE_JSON=$(LANE_JSON) LANE_CHANNEL_UM=18 \
	  $(LANE_BUILD)/bad/placed.odb
	@mkdir -p $(LANE_BUILD)/bad/logs
	@if LANE_BUILD_DIR=$(LANE_BUILD)/bad $(OPENROAD) scripts/check_floorplan_lane.tcl \
	    > $(LANE_BUILD)/bad/logs/check_floorplan.log 2>&1; then \
	  echo "check_floorplan_lane passed a lane with 18 um channels"; exit 1; \
	else grep '^check_floorplan_lane:' $(LANE_BUILD)/bad/logs/check_floorplan.log; \
	  echo "check_floorplan_lane failed the bad lane, as it must"; fi

lane-check-replicas: $(LANE_BUILD)/synth.v
	$(PYTHON) scripts/check_replicas.py --top cfg_lane $(LANE_BUILD)/synth.v | tee $(LANE_LOGS)/check_replicas.log

# The check must fail on a netlist whose replicas were flattened and merged.
lane-check-replicas-merged:
	@mkdir -p $(LANE_BUILD)/merged
	SYNTH_DESIGN_JSON=$(LANE_JSON) SYNTH_OUT=$(LANE_BUILD)/merged/synth.v \
	SYNTH_LIBERTY=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PYTHON) tests/cases/replicas_merged/generate.py > $(LANE_BUILD)/merged/generate.log 2>&1 || { tail -20 $(LANE_BUILD)/merged/generate.log; exit 1; }
	@if $(PYTHON) scripts/check_replicas.py --top cfg_lane $(LANE_BUILD)/merged/synth.v \
	    > $(LANE_BUILD)/merged/check_replicas.log 2>&1; then \
	  cat $(LANE_BUILD)/merged/check_replicas.log; \
	  echo "check_replicas passed a merged netlist"; exit 1; \
	else cat $(LANE_BUILD)/merged/check_replicas.log; \
	  echo "check_replicas failed the merged netlist, as it must"; fi

lane-early: $(LANE_BUILD)/placed.odb
	signoff run signoff/cfg_lane.toml --early $(LANE_BUILD)/placed.odb --out build/signoff_early_lane

lane-image: $(LANE_BUILD)/placed.odb
	@mkdir -p $(LANE_LOGS)
	LANE_DEF=$(LANE_BUILD)/placed.def LANE_PNG=$(LANE_BUILD)/placed.png \
	$(PYTHON_EXE) $(LANE_FLOW)/image.py > $(LANE_LOGS)/image.log 2>&1 || { tail -20 $(LANE_LOGS)/image.log; exit 1; }

ci-lane: lane-place lane-setup lane-check-floorplan lane-check-replicas lane-early

lane-clean:
	rm -rf $(LANE_BUILD)/synth* $(LANE_BUILD)/*.odb $(LANE_BUILD)/*.def $(LANE_BUILD)/*.v \
	  $(LANE_BUILD)/reports $(LANE_LOGS) $(LANE_STAMPS) $(LANE_BUILD)/bad $(LANE_BUILD)/merged

#==============================================================================
# Top level
#==============================================================================

include flow/upland_cfg.mk
include flow/ci.mk
include flow/checks.mk
include flow/cfg_lane_back.mk
include flow/upland_cfg_back.mk
include flow/checks_flat.mk
include flow/checks_power.mk
include flow/checks_scan.mk
include flow/handoff.mk
include flow/signoff.mk
include flow/checks_separation.mk
include flow/images.mk
include flow/checks_budgets.mk
include flow/checks_proof.mk
include flow/checks_gatesim.mk
