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
# ps inside the block's skew limit (and insertion limit, for a window that ends at an
# insertion). On eco-5 its first version read 1,427 ps of insertion at registers of the
# decision unit and 877.6 ps of skew; on eco-11b, ending at 587 ps, it moved the held
# registers' leaves and added 591 buffers (runs/alkes_mms/clock_closure.rst). With the
# window ending at the latest sink (eco-14c) it delayed only the early sinks: 36 buffers.
ECO_CLOCK_BALANCE ?= 1
ECO_CLOCK_GUARD ?= 8
# The end of the balancing window: an insertion in ps (less the guard), or "latest", the
# latest sink as routed, so that only early sinks are delayed (flow/alkes_mms/eco.tcl).
# 587 ps is the block's insertion limit of 595 ps less 8 ps for the ECO's own routing;
# "latest" left eco-18's first run at 629.8 ps on route-18
ECO_CLOCK_BALANCE_END ?= 587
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
# Passes of the ECO's detailed router (flow/alkes_mms/eco_route.tcl)
ECO_ROUTE_END_ITERATION ?= 30
# The post-route pass (flow/alkes_mms/eco_post.tcl) swaps cells on the paths whose func
# setup at SS reads below this margin on the routed wires to SLVT, in ps, in at most
# ECO_POST_ROUNDS rounds, leaves cells with under ECO_POST_HOLD_ROOM ps of hold at FF, and
# undoes the swaps if hold in any mode and corner falls below the lower of its value
# before and ECO_POST_HOLD_FLOOR
ECO_POST_SETUP_MARGIN ?= 5
ECO_POST_ROUNDS ?= 4
ECO_POST_HOLD_ROOM ?= 10
ECO_POST_HOLD_FLOOR ?= 2
ECO_MAKE      = $(TOP_MAKE) FLOW_VARIANT=$(ECO_VARIANT) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION)

.PHONY: top-eco top-eco-post

# timing repair of the routed top on sign-off's parasitics, then the final report and
# GDS of the repaired database
top-eco:
	test -s $(ECO_SPEF_DIR)/SS.spef -a -s $(ECO_SPEF_DIR)/FF.spef
	$(ECO_MAKE) ECO_INPUT_DB=$(ECO_INPUT_DB) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_CLOCK_BALANCE=$(ECO_CLOCK_BALANCE) ECO_CLOCK_GUARD=$(ECO_CLOCK_GUARD) ECO_CLOCK_BALANCE_END=$(ECO_CLOCK_BALANCE_END) \
	  ECO_CLOCK_SPLIT_SPAN=$(ECO_CLOCK_SPLIT_SPAN) ECO_CLOCK_SPLIT_LIMIT=$(ECO_CLOCK_SPLIT_LIMIT) ECO_CLOCK_SPLIT=$(ECO_CLOCK_SPLIT) ECO_GR_REPAIR=$(ECO_GR_REPAIR) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_SDC=$(CURDIR)/constraints/alkes_mms.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) top-eco-post

# post-route pass of the ECO: the router again where it left markers, then setup on the
# routed wires by Vt swaps; then the final report and GDS
top-eco-post:
	$(ECO_MAKE) ECO_SDC=$(CURDIR)/constraints/alkes_mms.sdc ECO_POST_SETUP_MARGIN=$(ECO_POST_SETUP_MARGIN) \
	  ECO_POST_HOLD_FLOOR=$(ECO_POST_HOLD_FLOOR) ECO_POST_ROUNDS=$(ECO_POST_ROUNDS) ECO_POST_HOLD_ROOM=$(ECO_POST_HOLD_ROOM) \
	  run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/eco_post.tcl RUN_LOG_NAME_STEM=6_eco_post
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds
