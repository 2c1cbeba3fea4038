# Hand-off views of both levels

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources
HANDOFF_LOGS = $(HANDOFF_WORK)/session/logs/asap7
HANDOFF_SLICE = $(HANDOFF_DIR)/alkes_slice
HANDOFF_TOP = $(HANDOFF_DIR)/alkes_mms
HANDOFF_SLICE_WORK ?= $(CURDIR)/build/flow/alkes_slice
HANDOFF_SLICE_RESULTS = $(HANDOFF_SLICE_WORK)/results/asap7/alkes_slice/base
HANDOFF_TOP_RESULTS ?= $(CURDIR)/build/flow/alkes_mms/results/asap7/alkes_mms/$(TOP_STAGE)
HANDOFF_SLICE_DB = $(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_DB = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_SLICE_STAGE = base/6_final
HANDOFF_TOP_STAGE = $(TOP_STAGE)/6_final

# Sign-off's runs on the final databases: its own (extraction and functional IR) and the
# shift IR configuration's. Each must have read the database that is handed off.
HANDOFF_SLICE_SIGNOFF ?= $(CURDIR)/build/signoff/alkes_slice
HANDOFF_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/alkes_mms
HANDOFF_SLICE_SHIFT ?= $(CURDIR)/build/shift_power/slice
HANDOFF_TOP_SHIFT ?= $(CURDIR)/build/shift_power/top

# The chain definitions that the scan shift simulation reads (make chains)
HANDOFF_SLICE_CHAINS ?= $(CURDIR)/runs/alkes_slice/scan_chains.txt
HANDOFF_TOP_CHAINS ?= $(CURDIR)/runs/alkes_mms/scan_chains.txt

# Parasitics: auto takes sign-off's extraction where it was made from the database that
# is handed off, and the flow's 6_final.spef otherwise; signoff insists on sign-off's.
HANDOFF_SPEF ?= auto

HANDOFF_RECORD = $(PYTHON) scripts/handoff_manifest.py record --sources $(HANDOFF_SOURCES) --views $(HANDOFF_DIR)
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py
HANDOFF_CHECK_WORK ?= $(HANDOFF_WORK)/check

.PHONY: handoff handoff-slice handoff-top handoff-check handoff-check-selftest

handoff: handoff-slice handoff-top
	$(PYTHON) scripts/handoff_manifest.py write --sources $(HANDOFF_SOURCES) --views $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-check

# The slice's abstract and timing views are written by the script that wrote the views
# that the top was built on, from the same database, into the hand-off folder.
handoff-slice:
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_SOURCES)/alkes_slice__*
	$(PYTHON) scripts/handoff_views.py --level alkes_slice --results $(HANDOFF_SLICE_RESULTS) \
	  --stage $(HANDOFF_SLICE_STAGE) --signoff $(HANDOFF_SLICE_SIGNOFF) --shift $(HANDOFF_SLICE_SHIFT) \
	  --chains $(HANDOFF_SLICE_CHAINS) --spef $(HANDOFF_SPEF) --views $(HANDOFF_DIR) --sources $(HANDOFF_SOURCES)
	$(call HANDOFF_SLICE_VIEW,slow,WC)
	$(call HANDOFF_SLICE_VIEW,fast,BC)
	$(call HANDOFF_SLICE_VIEW,typical,TC)
	$(HANDOFF_RECORD) --view alkes_slice/alkes_slice.lef --database $(HANDOFF_SLICE_DB) \
	  --stage $(HANDOFF_SLICE_STAGE) --made-by "write_abstract_lef in flow/alkes_mms/slice_views.tcl, SS session"
	for mode in func shift capture switch; do \
	  $(call HANDOFF_SDC,$(HANDOFF_SLICE_DB),$(CURDIR)/flow/alkes_slice/config.mk,alkes_slice,$$mode,$(HANDOFF_SLICE_STAGE)) || exit 1; \
	done

# The top's views are written one corner per session, on the slice's hand-off views.
handoff-top: handoff-slice
	rm -rf $(HANDOFF_TOP) $(HANDOFF_SOURCES)/alkes_mms__*
	$(PYTHON) scripts/handoff_views.py --level alkes_mms --results $(HANDOFF_TOP_RESULTS) \
	  --stage $(HANDOFF_TOP_STAGE) --signoff $(HANDOFF_TOP_SIGNOFF) --shift $(HANDOFF_TOP_SHIFT) \
	  --chains $(HANDOFF_TOP_CHAINS) --slice-results $(HANDOFF_SLICE_RESULTS) --spef $(HANDOFF_SPEF) \
	  --views $(HANDOFF_DIR) --sources $(HANDOFF_SOURCES)
	$(call HANDOFF_TOP_VIEW,slow,WC)
	$(call HANDOFF_TOP_VIEW,fast,BC)
	$(call HANDOFF_TOP_VIEW,typical,TC)
	$(HANDOFF_RECORD) --view alkes_mms/alkes_mms.lef --database $(HANDOFF_TOP_DB) \
	  --stage $(HANDOFF_TOP_STAGE) --made-by "write_abstract_lef in flow/handoff/top_views.tcl, SS session"
	for mode in func shift capture switch; do \
	  $(call HANDOFF_SDC,$(HANDOFF_TOP_DB),$(CURDIR)/flow/alkes_mms/config.mk,alkes_mms,$$mode,$(HANDOFF_TOP_STAGE)) || exit 1; \
	done

# one corner's slice views; the script takes the slice flow's newest database, which
# must be the one handed off
HANDOFF_SLICE_VIEW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/alkes_slice/config.mk \
	  WORK_HOME=$(HANDOFF_WORK)/session NUM_CORES=$(NUM_CORES) CORNERS= CORNER=$(2) VIEW_CORNER=$(1) \
	  SLICE_WORK=$(HANDOFF_SLICE_WORK) SLICE_SDC=$(CURDIR)/constraints/alkes_slice.sdc SLICE_VIEWS=$(HANDOFF_SLICE) \
	  run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/slice_views.tcl RUN_LOG_NAME_STEM=slice_views_$(1) && \
	$(HANDOFF_RECORD) --view alkes_slice/alkes_slice_$(1).lib --database $(HANDOFF_SLICE_DB) \
	  --stage $(HANDOFF_SLICE_STAGE) --log $(HANDOFF_LOGS)/alkes_slice/base/slice_views_$(1).log \
	  --expect "Writing $(1) views from $(HANDOFF_SLICE_DB)" \
	  --made-by "write_timing_model in flow/alkes_mms/slice_views.tcl, $(2) libraries alone, func without drivers, flow's 6_final.spef"

# one corner's top views, on that corner's hand-off parasitics
HANDOFF_TOP_VIEW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/alkes_mms/config.mk \
	  WORK_HOME=$(HANDOFF_WORK)/session NUM_CORES=$(NUM_CORES) CORNERS= CORNER=$(2) SLICE_CORNER=$(1) \
	  SLICE_VIEWS=$(HANDOFF_SLICE) VIEW_CORNER=$(1) HANDOFF_DATABASE=$(HANDOFF_TOP_DB) \
	  VIEW_SPEF=$(HANDOFF_TOP)/alkes_mms_$(1).spef HANDOFF_TOP=$(HANDOFF_TOP) \
	  TOP_SDC=$(CURDIR)/constraints/alkes_mms.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/handoff/top_views.tcl RUN_LOG_NAME_STEM=top_views_$(1) && \
	$(HANDOFF_RECORD) --view alkes_mms/alkes_mms_$(1).lib --database $(HANDOFF_TOP_DB) --stage $(HANDOFF_TOP_STAGE) \
	  --made-by "write_timing_model in flow/handoff/top_views.tcl, $(2) libraries alone, func without drivers, alkes_mms_$(1).spef"

# one mode's constraints, resolved on the level's final database with its slow parasitics
HANDOFF_SDC = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(2) WORK_HOME=$(HANDOFF_WORK)/session \
	  NUM_CORES=$(NUM_CORES) CORNERS= CORNER=WC SLICE_VIEWS=$(HANDOFF_SLICE) \
	  HANDOFF_DATABASE=$(1) HANDOFF_SPEF=$(HANDOFF_DIR)/$(3)/$(3)_slow.spef \
	  HANDOFF_SDC=$(CURDIR)/constraints/$(3).sdc HANDOFF_MODE=$(4) HANDOFF_OUT=$(HANDOFF_DIR)/$(3)/$(3)_$(4).sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/handoff/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(3)_$(4) && \
	$(HANDOFF_RECORD) --view $(3)/$(3)_$(4).sdc --database $(1) --stage $(5) \
	  --made-by "write_sdc in flow/handoff/write_sdc.tcl from constraints/$(3).sdc, mode $(4), with drivers and loads"

# The views held to their databases: netlist, abstract, chains and parasitics
handoff-check:
	$(HANDOFF_CHECK) --level alkes_slice --odb $(HANDOFF_SLICE_DB) --work $(HANDOFF_CHECK_WORK)/alkes_slice \
	  --netlist $(HANDOFF_SLICE)/alkes_slice.v --lef $(HANDOFF_SLICE)/alkes_slice.lef \
	  --chains $(HANDOFF_SLICE)/alkes_slice_chains.txt --scan-chains $(HANDOFF_SLICE_CHAINS) \
	  --spef $(foreach corner,slow fast typical,$(HANDOFF_SLICE)/alkes_slice_$(corner).spef)
	$(HANDOFF_CHECK) --level alkes_mms --odb $(HANDOFF_TOP_DB) --work $(HANDOFF_CHECK_WORK)/alkes_mms \
	  --netlist $(HANDOFF_TOP)/alkes_mms.v --lef $(HANDOFF_TOP)/alkes_mms.lef \
	  --chains $(HANDOFF_TOP)/alkes_mms_chains.txt --scan-chains $(HANDOFF_TOP_CHAINS) \
	  --slice-netlist $(HANDOFF_SLICE)/alkes_slice.v \
	  --spef $(foreach corner,slow fast typical,$(HANDOFF_TOP)/alkes_mms_$(corner).spef)

# Bad views, each of which the check must refuse: the route stage's netlist against the
# final database, a wrong abstract, a chain of another length and an unreadable chain file
HANDOFF_SELFTEST_NETLIST ?= $(CURDIR)/build/flow/alkes_mms/results/asap7/alkes_mms/base/6_final.v
handoff-check-selftest:
	$(PYTHON) scripts/handoff_check_selftest.py --views $(HANDOFF_DIR) --slice-odb $(HANDOFF_SLICE_DB) \
	  --top-odb $(HANDOFF_TOP_DB) --other-netlist $(HANDOFF_SELFTEST_NETLIST) \
	  --slice-chains $(HANDOFF_SLICE_CHAINS) --work $(HANDOFF_CHECK_WORK)/selftest
