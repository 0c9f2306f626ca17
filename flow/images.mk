#==============================================================================
# images.mk : lane pictures and reports, layout of the top
#==============================================================================

IMAGE_OPENROAD          := openroad -threads 2 -no_init -exit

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
