#==============================================================================
# upland_cfg.mk : top-level flow of upland_cfg through placement
#==============================================================================

TOP_BUILD    := build/upland_cfg
TOP_FLOW     := flow/upland_cfg
TOP_VIEWS    := $(TOP_BUILD)/views
TOP_STAMPS   := $(TOP_BUILD)/stamps
TOP_OPENROAD := flow/common/openroad.sh -threads 6 -no_init -exit
TOP_PYTHON   := python3
KIT_SRAM     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8

# Another design file with the same ports and instance names can be given,
# as in make top-place TOP_JSON=path/to/design.json
TOP_JSON     ?= designs/upland_cfg.json
TOP_RTL      := $(shell $(TOP_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON) 2>/dev/null)

# The lane enters as the abstract and timing views of the lane flow's placed
# database. LANE_VIEWS=planned gives the planned outline and pins instead,
# and LANE_VIEWS=final the views that the lane flow writes to build/cfg_lane/views.
LANE_DB      ?= build/cfg_lane/placed.odb
LANE_VIEWS   ?= abstract
LANE_FINAL   := build/cfg_lane/views

# Floorplan settings that a run may override, such as a check's bad input
TOP_FLOORPLAN_VARS := $(foreach name,$(filter TOP_FP_%,$(.VARIABLES)),$(name)=$($(name)))

export TOP_BUILD TOP_VIEWS TOP_FLOORPLAN_VARS
$(foreach name,$(filter TOP_FP_%,$(.VARIABLES)),$(eval export $(name)))

.PHONY: top-synth top-scan top-floorplan top-pdn top-place top-early top-check-floorplan \
        top-check-floorplan-bad top-check-scan top-check-scan-bad ci-top top-clean top-always

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# runs again on new content and not on a newer date. A stage's output
# depends on its stamp alone: a netlist synthesized again with the same
# content runs nothing after it.
# $(call top_stamp,NAME,FILES,TEXT)
define top_stamp
$(TOP_STAMPS)/$(1).md5: top-always $(2)
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX); { md5sum $(2) && echo '$(3)'; } | md5sum > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

top-always:

# $(call top_stamp_outside,NAME,FILES,OUTSIDE,TEXT): as top_stamp, with files
# of another level's build (OUTSIDE) hashed but not made prerequisites, so
# that the top never runs the lane's flow with the lane's default settings.
define top_stamp_outside
$(TOP_STAMPS)/$(1).md5: top-always $(2)
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX); { md5sum $(2) $(3) && echo '$(4)'; } | md5sum > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

$(eval $(call top_stamp_outside,views,$(TOP_FLOW)/kit_views.sh $(TOP_FLOW)/lane_standin.tcl $(TOP_FLOW)/lane_views.tcl \
  $(TOP_FLOW)/setup.tcl $(if $(filter abstract,$(LANE_VIEWS)),$(LANE_DB) constraints/cfg_lane.sdc), \
  $(if $(filter final,$(LANE_VIEWS)),$(wildcard $(LANE_FINAL)/cfg_lane.lef $(LANE_FINAL)/cfg_lane_*.lib)),$(LANE_VIEWS)))

$(TOP_VIEWS)/done: $(TOP_STAMPS)/views.md5
	@mkdir -p $(TOP_VIEWS)
	sh $(TOP_FLOW)/kit_views.sh $(KIT_SRAM) $(SRAM) $(TOP_VIEWS)
ifeq ($(LANE_VIEWS),abstract)
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  LANE_DB=$(LANE_DB) LANE_CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/lane_views.tcl \
	    > $(TOP_VIEWS)/lane_views_$$corner.log 2>&1 || exit 1; \
	done
else ifeq ($(LANE_VIEWS),final)
	@mkdir -p $(TOP_VIEWS)/lane
	cp $(LANE_FINAL)/cfg_lane.lef $(LANE_FINAL)/cfg_lane_ss_100C_1v60.lib $(LANE_FINAL)/cfg_lane_tt_025C_1v80.lib \
	  $(LANE_FINAL)/cfg_lane_ff_n40C_1v95.lib $(TOP_VIEWS)/lane/
else
	tclsh $(TOP_FLOW)/lane_standin.tcl $(TOP_VIEWS)/lane
endif
	sh $(TOP_FLOW)/kit_views.sh --antenna $(TOP_VIEWS)/lane/cfg_lane.lef $(TOP_VIEWS)/cfg_lane.lef
	cp $(TOP_VIEWS)/lane/cfg_lane_*.lib $(TOP_VIEWS)/
	echo $(LANE_VIEWS) > $@

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

$(eval $(call top_stamp,synth,$(TOP_FLOW)/synth.tcl flow/common/synth.tcl flow/common/abc_delay.script flow/common/majority_map.v $(TOP_JSON) $(TOP_RTL),))

$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.md5
	@mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=upland_cfg SYNTH_DESIGN_JSON=$(TOP_JSON) \
	SYNTH_KEEP="cfg_bank clock_gate sync2 reset_sync" SYNTH_BLACKBOX=cfg_lane \
	SYNTH_LIBERTY=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SYNTH_EXTRA_LIBS=$(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib \
	SYNTH_DONT_USE="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*" \
	SYNTH_ABC_SCRIPT=flow/common/abc_delay.script SYNTH_PERIOD_PS=13333 \
	SYNTH_OUT=$@ SYNTH_REPORTS=$(TOP_BUILD)/synth TMPDIR=/tmp \
	yosys -q -l $(TOP_BUILD)/synth/yosys.log -c $(TOP_FLOW)/synth.tcl
	tclsh $(TOP_FLOW)/cell_count.tcl $(TOP_BUILD)/synth/stat.json | tee $(TOP_BUILD)/synth/cells.txt

#------------------------------------------------------------------------------
# Scan, floorplan, power grid and placement
#------------------------------------------------------------------------------

TOP_COMMON := $(TOP_FLOW)/setup.tcl flow/common/kit.tcl flow/common/openroad.sh
TOP_SPACE  := $(subst ,, )
TOP_COMMA  := ,
TOP_IMAGE_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(TOP_VIEWS)/$(SRAM).lef $(TOP_VIEWS)/cfg_lane.lef

$(eval $(call top_stamp,scan,$(TOP_COMMON) $(TOP_FLOW)/scan.tcl $(TOP_BUILD)/synth.v $(TOP_VIEWS)/done,))
$(eval $(call top_stamp,floorplan,$(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(TOP_BUILD)/scan.odb,$(TOP_FLOORPLAN_VARS)))
$(eval $(call top_stamp,pdn,$(TOP_COMMON) $(TOP_FLOW)/pdn.tcl $(TOP_BUILD)/floorplan.odb,))
$(eval $(call top_stamp,place,$(TOP_COMMON) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/image.py $(TOP_BUILD)/pdn.odb constraints/upland_cfg.sdc,))

$(TOP_BUILD)/scan.odb: $(TOP_STAMPS)/scan.md5
	$(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl > $(TOP_BUILD)/scan.log 2>&1 || { tail -20 $(TOP_BUILD)/scan.log; exit 1; }
	grep '^scan:' $(TOP_BUILD)/scan.log

$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan.md5
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -20 $(TOP_BUILD)/floorplan.log; exit 1; }
	grep '^floorplan:' $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_STAMPS)/pdn.md5
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || { tail -20 $(TOP_BUILD)/pdn.log; exit 1; }
	grep '^pdn:' $(TOP_BUILD)/pdn.log

$(TOP_BUILD)/placed.odb: $(TOP_STAMPS)/place.md5
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1 || { tail -20 $(TOP_BUILD)/place.log; exit 1; }
	grep '^place:\|^chains:' $(TOP_BUILD)/place.log
	klayout -zz -r $(TOP_FLOW)/image.py -rd def_path=$(TOP_BUILD)/placed.def -rd png_path=$(TOP_BUILD)/placed.png \
	  -rd lef_paths=$(subst $(TOP_SPACE),$(TOP_COMMA),$(abspath $(TOP_IMAGE_LEFS))) > $(TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

top-synth: $(TOP_BUILD)/synth.v
top-scan: $(TOP_BUILD)/scan.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

top-early: $(TOP_BUILD)/synth.v $(TOP_VIEWS)/done
	signoff run signoff/upland_cfg.toml --early $(TOP_BUILD)/synth.v --out build/signoff_early_top

top-check-floorplan: $(TOP_BUILD)/placed.odb
	TOP_DB=$(TOP_BUILD)/placed.odb $(TOP_OPENROAD) scripts/check_floorplan_top.tcl > $(TOP_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check_floorplan_top:' $(TOP_BUILD)/check_floorplan.log; exit $$status

# The check must fail on a floorplan that puts bank 0 in N instead of FS.
top-check-floorplan-bad: $(TOP_BUILD)/scan.odb
	@mkdir -p $(TOP_BUILD)/bad
	TOP_BUILD=$(TOP_BUILD)/bad TOP_INPUT=$(TOP_BUILD)/scan.odb TOP_FP_BANK0_ORIENT=R0 \
	  $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/bad/floorplan.log 2>&1 || { tail -20 $(TOP_BUILD)/bad/floorplan.log; exit 1; }
	@if TOP_DB=$(TOP_BUILD)/bad/floorplan.odb $(TOP_OPENROAD) scripts/check_floorplan_top.tcl \
	    > $(TOP_BUILD)/bad/check_floorplan.log 2>&1; then \
	  grep '^check_floorplan_top:' $(TOP_BUILD)/bad/check_floorplan.log; \
	  echo "check_floorplan_top passed a floorplan with bank 0 in N"; exit 1; \
	else grep '^check_floorplan_top:' $(TOP_BUILD)/bad/check_floorplan.log; \
	  echo "check_floorplan_top failed the bad floorplan, as it must"; fi

# Chain lengths and scan inputs of a database, placed.odb unless given
TOP_SCAN_DB ?= $(TOP_BUILD)/placed.odb
top-check-scan: $(TOP_SCAN_DB)
	TOP_DB=$(TOP_SCAN_DB) $(TOP_OPENROAD) $(TOP_FLOW)/scan_chains.tcl > $(TOP_BUILD)/scan_chains.log 2>&1; \
	  status=$$?; grep '^scan_chains:' $(TOP_BUILD)/scan_chains.log; exit $$status

# The check must fail on the database before the chains are stitched.
top-check-scan-bad: $(TOP_BUILD)/scan.odb
	@if TOP_DB=$(TOP_BUILD)/scan.odb $(TOP_OPENROAD) $(TOP_FLOW)/scan_chains.tcl > $(TOP_BUILD)/scan_chains_bad.log 2>&1; then \
	  grep '^scan_chains:' $(TOP_BUILD)/scan_chains_bad.log; echo "scan_chains passed the unstitched database"; exit 1; \
	else grep '^scan_chains:' $(TOP_BUILD)/scan_chains_bad.log | tail -8; \
	  echo "scan_chains failed the unstitched database, as it must"; fi

ci-top: top-synth top-early

top-clean:
	rm -rf $(TOP_BUILD)/synth* $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v $(TOP_BUILD)/*.log \
	  $(TOP_BUILD)/*.rpt $(TOP_BUILD)/*.png $(TOP_BUILD)/*.toml $(TOP_BUILD)/place $(TOP_BUILD)/bad \
	  $(TOP_STAMPS) $(TOP_VIEWS)
