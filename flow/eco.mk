# Alkes-MMS top timing ECO

ECO_VARIANT  ?= eco
ECO_RESULTS   = $(TOP_WORK)/results/asap7/alkes_mms/$(ECO_VARIANT)
ECO_INPUT_DB ?= $(TOP_RESULTS)/6_final.odb
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/alkes_mms/parasitics
ECO_FULL_ROUTE ?= 1
# Repair margins in ps (flow/alkes_mms/eco.tcl). eco-3 lost 79 ps of setup and 28 ps of
# hold from the repair's reading to the routed top, but margins of 50 and 30 ps (eco-5)
# put in 4,006 hold buffers, against 1,195 at 15 ps, whose wires the repair could not
# see (below), so the margins are eco-3's.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 15
# Clock balancing of the routed top (flow/alkes_mms/clock_balance.tcl), with a guard in
# ps inside the block's insertion limit. Off: eco-5, the one routed run with the step
# (its first version), read 1,427 ps of insertion at registers of the decision unit and
# 877.6 ps of skew, whose cause is not yet found.
ECO_CLOCK_BALANCE ?= 0
ECO_CLOCK_GUARD ?= 8
# The largest span (width plus height, um) of the registers left on one leaf buffer when
# the ECO splits a leaf net for its clock slew; 0 splits each net once, in halves, as on
# eco-3, which is the only setting routed so far
ECO_CLOCK_SPLIT_SPAN ?= 0
# A leaf net is split when one of its registers reads a clock edge slower than this, in
# ps at SS (flow/alkes_mms/eco.tcl)
ECO_CLOCK_SPLIT_LIMIT ?= 55
# The split itself is off (flow/alkes_mms/eco.tcl gives the reason, eco-11 against eco-12a)
ECO_CLOCK_SPLIT ?= 0
# Slew margin in percent of the ECO's repair of slew and capacitance on sign-off's
# parasitics (flow/alkes_mms/eco.tcl); the flow's own repairs use 20
ECO_SLEW_MARGIN ?= 30
# Slew and capacitance repaired again on the global route's estimate before routing;
# off, since it stopped with RSZ-0074 on route-9
ECO_GR_REPAIR ?= 0
ECO_MAKE      = $(TOP_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: top-eco top-eco-reroute

# timing repair of the routed top on sign-off's parasitics, then the final report and
# GDS of the repaired database
top-eco:
	test -s $(ECO_SPEF_DIR)/SS.spef -a -s $(ECO_SPEF_DIR)/FF.spef
	$(ECO_MAKE) ECO_INPUT_DB=$(ECO_INPUT_DB) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_CLOCK_BALANCE=$(ECO_CLOCK_BALANCE) ECO_CLOCK_GUARD=$(ECO_CLOCK_GUARD) \
	  ECO_CLOCK_SPLIT_SPAN=$(ECO_CLOCK_SPLIT_SPAN) ECO_CLOCK_SPLIT_LIMIT=$(ECO_CLOCK_SPLIT_LIMIT) ECO_CLOCK_SPLIT=$(ECO_CLOCK_SPLIT) ECO_GR_REPAIR=$(ECO_GR_REPAIR) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_SDC=$(CURDIR)/constraints/alkes_mms.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) top-eco-reroute

# second routing pass of the ECO where its own router left markers, then the final
# report and GDS
top-eco-reroute:
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/eco_reroute.tcl RUN_LOG_NAME_STEM=6_eco_reroute
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds
