#==============================================================================
# images.mk : lane pictures and reports, layout of the top
#==============================================================================

IMAGE_OPENROAD          := flow/common/openroad.sh -threads 2 -no_init -exit

# The databases are read as they stand and never built here.
LANE_CONGESTION_DB      ?= $(LANE_BUILD)/global_route.odb
LANE_CONGESTION_PNG     ?= $(LANE_BUILD)/reports/congestion.png
LANE_CONGESTION_MEASURE ?= summed
LANE_CONGESTION_BAD_DB  ?= $(LANE_BUILD)/cts.odb
LANE_LAYOUT_DEF         ?= $(firstword $(wildcard $(LANE_BUILD)/final.def) $(LANE_BUILD)/placed.def)
LANE_LAYOUT_PNG         ?= $(LANE_BUILD)/reports/layout.png

.PHONY: lane-congestion-image lane-congestion-image-bad lane-layout-image

# $(call image_need,FILE): stop when FILE is missing or empty
define image_need
	@test -s $(1) || { echo "$@: $(1) is missing (this target reads it and never builds it)"; exit 1; }
endef

#------------------------------------------------------------------------------
# Congestion
#------------------------------------------------------------------------------

# A global route that stops on congestion writes no database. Its picture
# can be recomputed from the clock tree database instead, and then says so:
# LANE_CONGESTION_DB=$(LANE_BUILD)/cts.odb LANE_CONGESTION_RECOMPUTE=1
lane-congestion-image:
	$(call image_need,$(LANE_CONGESTION_DB))
	@mkdir -p $(dir $(LANE_CONGESTION_PNG))
	CONGESTION_DB=$(LANE_CONGESTION_DB) CONGESTION_PNG=$(LANE_CONGESTION_PNG) \
	CONGESTION_MEASURE=$(LANE_CONGESTION_MEASURE) CONGESTION_RECOMPUTE=$(LANE_CONGESTION_RECOMPUTE) \
	CONGESTION_SETTINGS=$(LANE_FLOW)/back_settings.tcl LANE_THREADS=2 \
	$(IMAGE_OPENROAD) flow/common/congestion_image.tcl > $(LANE_CONGESTION_PNG:.png=.log) 2>&1 \
	  || { tail -20 $(LANE_CONGESTION_PNG:.png=.log); exit 1; }
	@grep '^congestion_image:' $(LANE_CONGESTION_PNG:.png=.log)

# The picture must fail on a database that holds no global route.
lane-congestion-image-bad:
	$(call image_need,$(LANE_CONGESTION_BAD_DB))
	@mkdir -p $(dir $(LANE_CONGESTION_PNG))bad
	@if CONGESTION_DB=$(LANE_CONGESTION_BAD_DB) CONGESTION_PNG=$(dir $(LANE_CONGESTION_PNG))bad/congestion.png \
	    $(IMAGE_OPENROAD) flow/common/congestion_image.tcl > $(dir $(LANE_CONGESTION_PNG))bad/congestion.log 2>&1; then \
	  echo "congestion_image drew $(LANE_CONGESTION_BAD_DB), which has no global route"; exit 1; \
	elif grep -q 'holds no global-route usage' $(dir $(LANE_CONGESTION_PNG))bad/congestion.log; then \
	  grep '^Error' $(dir $(LANE_CONGESTION_PNG))bad/congestion.log; \
	  echo "congestion_image failed on a database without a global route, as it must"; \
	else tail -20 $(dir $(LANE_CONGESTION_PNG))bad/congestion.log; \
	  echo "congestion_image failed for another reason"; exit 1; fi

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

# The routed DEF is drawn where the build has one, the placed DEF otherwise.
lane-layout-image:
	$(call image_need,$(LANE_LAYOUT_DEF))
	@mkdir -p $(dir $(LANE_LAYOUT_PNG))
	LANE_DEF=$(LANE_LAYOUT_DEF) LANE_PNG=$(LANE_LAYOUT_PNG) \
	$(PYTHON_EXE) $(LANE_FLOW)/image.py > $(LANE_LAYOUT_PNG:.png=.log) 2>&1 \
	  || { tail -20 $(LANE_LAYOUT_PNG:.png=.log); exit 1; }
	@cat $(LANE_LAYOUT_PNG:.png=.log)

# The top's final DEF, with the lanes and banks as abstracts, drawn by the
# script that draws its placement
TOP_LAYOUT_DEF ?= $(TOP_BUILD)/final.def
TOP_LAYOUT_PNG ?= $(TOP_BUILD)/reports/layout.png

.PHONY: top-layout-image

top-layout-image:
	$(call image_need,$(TOP_LAYOUT_DEF))
	@mkdir -p $(dir $(TOP_LAYOUT_PNG))
	klayout -zz -r $(TOP_FLOW)/image.py -rd def_path=$(TOP_LAYOUT_DEF) -rd png_path=$(TOP_LAYOUT_PNG) \
	  -rd lef_paths=$(subst $(TOP_SPACE),$(TOP_COMMA),$(abspath $(TOP_IMAGE_LEFS))) > $(TOP_LAYOUT_PNG:.png=.log) 2>&1 \
	  || { tail -20 $(TOP_LAYOUT_PNG:.png=.log); exit 1; }
	@cat $(TOP_LAYOUT_PNG:.png=.log)

#------------------------------------------------------------------------------
# Hot spots and area growth
#------------------------------------------------------------------------------

LANE_HOTSPOT_DB     ?= $(LANE_BUILD)/global_route.odb
LANE_HOTSPOT_GUIDE  ?= $(LANE_BUILD)/global_route.guide
LANE_HOTSPOT_REPORT ?= $(LANE_BUILD)/reports/hotspot.txt
LANE_AREA_REPORT    ?= $(LANE_BUILD)/reports/area_growth.txt

.PHONY: lane-hotspot lane-area-growth

lane-hotspot:
	$(call image_need,$(LANE_HOTSPOT_DB))
	$(call image_need,$(LANE_HOTSPOT_GUIDE))
	@mkdir -p $(dir $(LANE_HOTSPOT_REPORT))
	HOTSPOT_DB=$(LANE_HOTSPOT_DB) HOTSPOT_GUIDE=$(LANE_HOTSPOT_GUIDE) HOTSPOT_REPORT=$(LANE_HOTSPOT_REPORT) \
	$(IMAGE_OPENROAD) $(LANE_FLOW)/hotspot.tcl > $(LANE_HOTSPOT_REPORT:.txt=.log) 2>&1 \
	  || { tail -20 $(LANE_HOTSPOT_REPORT:.txt=.log); exit 1; }
	@cat $(LANE_HOTSPOT_REPORT)

lane-area-growth:
	@for stage in floorplan placed cts global_route route eco_round1 eco final; do \
	  test -s $(LANE_BUILD)/$$stage.odb || { echo "$@: $(LANE_BUILD)/$$stage.odb is missing (this target reads it and never builds it)"; exit 1; }; done
	@mkdir -p $(dir $(LANE_AREA_REPORT))
	AREA_BUILD=$(LANE_BUILD) AREA_REPORT=$(LANE_AREA_REPORT) \
	$(IMAGE_OPENROAD) $(LANE_FLOW)/area_growth.tcl > $(LANE_AREA_REPORT:.txt=.log) 2>&1 \
	  || { tail -20 $(LANE_AREA_REPORT:.txt=.log); exit 1; }
	@cat $(LANE_AREA_REPORT)

#------------------------------------------------------------------------------
# Repair margins
#------------------------------------------------------------------------------

# The global-route estimate of global_route.odb against the kit's extraction
# of route.odb at ss_100C_1v60, net by net. LANE_MARGIN_SPEF names an
# extraction of route.odb to read in place of a new one. Each pair of
# LANE_MARGIN_TRIALS (slew/cap, in percent) repeats the global-route repair
# on LANE_MARGIN_STAGE.odb at those margins (cts, as the stage does, or
# global_route, to repair the stage's result again).
LANE_MARGIN_REPORT ?= $(LANE_BUILD)/reports/margin_correlation.txt
LANE_MARGIN_SPEF   ?=
LANE_MARGIN_TRIALS ?=
LANE_MARGIN_STAGE  ?= cts
LANE_MARGIN_DIR     = $(dir $(LANE_MARGIN_REPORT))margin_correlation
LANE_MARGIN_RUN     = LANE_THREADS=2 MARGIN_SPEF=$(LANE_MARGIN_SPEF) $(IMAGE_OPENROAD) $(LANE_FLOW)/margin_correlation.tcl

.PHONY: lane-margin-correlation

lane-margin-correlation:
	$(call image_need,$(LANE_BUILD)/global_route.odb)
	$(call image_need,$(LANE_BUILD)/route.odb)
	$(if $(LANE_MARGIN_TRIALS),$(call image_need,$(LANE_BUILD)/$(LANE_MARGIN_STAGE).odb))
	@mkdir -p $(LANE_MARGIN_DIR)
	MARGIN_SOURCE=estimate MARGIN_DATA=$(LANE_MARGIN_DIR)/estimate.data $(LANE_MARGIN_RUN) \
	  > $(LANE_MARGIN_DIR)/estimate.log 2>&1 || { tail -20 $(LANE_MARGIN_DIR)/estimate.log; exit 1; }
	MARGIN_SOURCE=extraction MARGIN_DATA=$(LANE_MARGIN_DIR)/extraction.data $(LANE_MARGIN_RUN) \
	  > $(LANE_MARGIN_DIR)/extraction.log 2>&1 || { tail -20 $(LANE_MARGIN_DIR)/extraction.log; exit 1; }
	@for trial in $(LANE_MARGIN_TRIALS); do \
	  slew=$${trial%/*}; cap=$${trial#*/}; data=$(LANE_MARGIN_DIR)/repair_$(LANE_MARGIN_STAGE)_$${slew}_$${cap}.data; \
	  log=$${data%.data}.log; echo "repair trial on $(LANE_MARGIN_STAGE).odb at slew $$slew %, cap $$cap %"; \
	  MARGIN_SOURCE=repair MARGIN_REPAIR_STAGE=$(LANE_MARGIN_STAGE) MARGIN_SLEW_PCT=$$slew MARGIN_CAP_PCT=$$cap MARGIN_DATA=$$data \
	    $(LANE_MARGIN_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; done
	$(PYTHON) $(LANE_FLOW)/margin_correlation.py $(LANE_MARGIN_DIR)/estimate.data $(LANE_MARGIN_DIR)/extraction.data \
	  $(LANE_MARGIN_REPORT) $(foreach trial,$(LANE_MARGIN_TRIALS),$(LANE_MARGIN_DIR)/repair_$(LANE_MARGIN_STAGE)_$(subst /,_,$(trial)).data)
