# Alkes-MMS top timing ECO

ECO_VARIANT  ?= eco
ECO_RESULTS   = $(TOP_WORK)/results/asap7/alkes_mms/$(ECO_VARIANT)
ECO_INPUT_DB ?= $(TOP_RESULTS)/6_final.odb
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/alkes_mms/parasitics
ECO_FULL_ROUTE ?= 1
# repair margins in ps (flow/alkes_mms/eco.tcl): eco-3 lost 79 ps of setup and 28 ps of
# hold from the repair's reading to the routed top. A hold margin of 30 ps (eco-5) put in
# 4,006 hold buffers, against 1,195 at 15 ps (eco-3).
ECO_SETUP_MARGIN ?= 50
ECO_HOLD_MARGIN ?= 15
# clock balancing of the routed top (flow/alkes_mms/clock_balance.tcl), with a guard in
# ps inside the block's skew and insertion limits
ECO_CLOCK_BALANCE ?= 1
ECO_CLOCK_GUARD ?= 8
# the largest span (width plus height, um) of the registers left on one leaf buffer
# when the ECO splits a leaf net for its clock slew
ECO_CLOCK_SPLIT_SPAN ?= 60
ECO_MAKE      = $(TOP_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: top-eco top-eco-reroute

# timing repair of the routed top on sign-off's parasitics, then the final report and
# GDS of the repaired database
top-eco:
	test -s $(ECO_SPEF_DIR)/SS.spef -a -s $(ECO_SPEF_DIR)/FF.spef
	$(ECO_MAKE) ECO_INPUT_DB=$(ECO_INPUT_DB) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_CLOCK_BALANCE=$(ECO_CLOCK_BALANCE) ECO_CLOCK_GUARD=$(ECO_CLOCK_GUARD) \
	  ECO_CLOCK_SPLIT_SPAN=$(ECO_CLOCK_SPLIT_SPAN) \
	  ECO_SDC=$(CURDIR)/constraints/alkes_mms.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) top-eco-reroute

# second routing pass of the ECO where its own router left markers, then the final
# report and GDS
top-eco-reroute:
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/eco_reroute.tcl RUN_LOG_NAME_STEM=6_eco_reroute
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds
