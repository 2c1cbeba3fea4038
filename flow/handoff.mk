# Hand-off views of both levels

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_SLICE = $(HANDOFF_DIR)/alkes_slice
HANDOFF_TOP = $(HANDOFF_DIR)/alkes_mms
HANDOFF_SLICE_RESULTS = $(CURDIR)/build/flow/alkes_slice/results/asap7/alkes_slice/base
HANDOFF_TOP_RESULTS = $(CURDIR)/build/flow/alkes_mms/results/asap7/alkes_mms/$(TOP_STAGE)
HANDOFF_SLICE_VIEWS = $(CURDIR)/build/flow/alkes_mms/slice_views

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "handoff: views of both levels in $(HANDOFF_DIR), listed in MANIFEST"

# The slice's abstract and timing views are the ones that the top was built on.
handoff-slice:
	mkdir -p $(HANDOFF_SLICE)
	cp $(HANDOFF_SLICE_RESULTS)/6_final.gds $(HANDOFF_SLICE)/alkes_slice.gds
	cp $(HANDOFF_SLICE_RESULTS)/6_final.v $(HANDOFF_SLICE)/alkes_slice.v
	cp $(HANDOFF_SLICE_RESULTS)/6_final.spef $(HANDOFF_SLICE)/alkes_slice.spef
	cp $(HANDOFF_SLICE_VIEWS)/alkes_slice.lef $(HANDOFF_SLICE)/alkes_slice.lef
	for corner in slow fast typical; do \
	  cp $(HANDOFF_SLICE_VIEWS)/alkes_slice_$$corner.lib $(HANDOFF_SLICE)/alkes_slice_$$corner.lib || exit 1; \
	done
	for mode in func shift capture; do \
	  $(call HANDOFF_SDC,$(HANDOFF_SLICE_RESULTS)/6_final.odb,$(CURDIR)/flow/alkes_slice/config.mk,alkes_slice,$$mode) || exit 1; \
	done

# The top's timing views are written one corner per session.
handoff-top:
	mkdir -p $(HANDOFF_TOP)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/alkes_mms.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/alkes_mms.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/alkes_mms.spef
	for mode in func shift capture; do \
	  $(call HANDOFF_SDC,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(CURDIR)/flow/alkes_mms/config.mk,alkes_mms,$$mode) || exit 1; \
	done
	$(call HANDOFF_TOP_VIEW,slow,WC)
	$(call HANDOFF_TOP_VIEW,fast,BC)
	$(call HANDOFF_TOP_VIEW,typical,TC)

HANDOFF_TOP_VIEW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/alkes_mms/config.mk \
	  WORK_HOME=$(HANDOFF_DIR)/session NUM_CORES=$(NUM_CORES) CORNERS= CORNER=$(2) SLICE_CORNER=$(1) \
	  SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) VIEW_CORNER=$(1) TOP_RESULTS=$(HANDOFF_TOP_RESULTS) \
	  HANDOFF_TOP=$(HANDOFF_TOP) TOP_SDC=$(CURDIR)/constraints/alkes_mms.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/handoff/top_views.tcl RUN_LOG_NAME_STEM=top_views_$(1)

# one mode's constraints, resolved on the level's final database
HANDOFF_SDC = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(2) WORK_HOME=$(HANDOFF_DIR)/session \
	  NUM_CORES=$(NUM_CORES) CORNERS= CORNER=WC SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	  HANDOFF_DATABASE=$(1) HANDOFF_SDC=$(CURDIR)/constraints/$(3).sdc HANDOFF_MODE=$(4) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(3)/$(3)_$(4).sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/handoff/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(3)_$(4)
