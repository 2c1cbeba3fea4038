# Alkes-MMS top level

ALKES_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
ALKES_FLOW := $(ALKES_ROOT)/flow/alkes_mms

export DESIGN_NAME     = alkes_mms
export DESIGN_NICKNAME = alkes_mms
export PLATFORM        = asap7

# slice views, written from the slice flow's database by top-abstract
export SLICE_VIEWS ?= $(WORK_HOME)/slice_views
export SLICE_CORNER ?= slow
export SLICE_GDS ?= $(ALKES_ROOT)/build/flow/alkes_slice/results/asap7/alkes_slice/base/6_final.gds

# synthesis
export SYNTH_HDL_FRONTEND = slang
# Keep register arrays as flops: the queues write each entry on its own gated clock,
# which a yosys memory cannot map.
export SYNTH_SLANG_ARGS   = --no-implicit-memories
# The slice comes from its Liberty view, so its RTL stays out of this list.
TOP_MODULES = alkes_mms alkes_reset_test alkes_ingress alkes_distributor alkes_column_bank \
              alkes_lookup alkes_decision alkes_egress_queue alkes_descriptor_queue alkes_apb \
              alkes_sync2 alkes_clock_mux alkes_clock_gate
export VERILOG_FILES     ?= $(foreach module,$(TOP_MODULES),$(ALKES_ROOT)/build/src/rtl/$(module).sv)
export SDC_FILE           = $(ALKES_ROOT)/constraints/alkes_mms.sdc
export ADDITIONAL_LEFS    = $(SLICE_VIEWS)/alkes_slice.lef
export ADDITIONAL_LIBS    = $(SLICE_VIEWS)/alkes_slice_$(SLICE_CORNER).lib
export CORNER             = WC

# Synthesis maps at the slow corner. Later stages time slow and fast together, each with
# the slice view of its own corner.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/alkes_slice_slow.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/alkes_slice_fast.lib
export LAYER_PARASITICS_FILE = $(ALKES_FLOW)/layer_rc.tcl
# layers whose mean resistance and capacitance estimate the clock's wires
export CLOCK_RC_LAYERS   ?= M5 M6
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE    :=
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# floorplan: slices in two rows of four with 10.35 um channels between them and at the
# die edges, and a spine of 178 rows between the rows. The die follows the slice outline.
# The channel makes the slice pitch (195.84 um) 36 times the M7 strap pitch of 5.44 um, so
# that a VDD strap of M7 stands over the centre of every slice (flow/alkes_mms/pdn.tcl).
export SLICE_CHANNEL     = 10.35
export SPINE_HEIGHT      = 48.06
SLICE_SIZE              := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/alkes_slice.lef)
$(if $(SLICE_SIZE),,$(error no slice outline in $(SLICE_VIEWS)/alkes_slice.lef, run make top-views))
export DIE_AREA         := $(shell echo $(SLICE_SIZE) | awk -v channel=$(SLICE_CHANNEL) -v spine=$(SPINE_HEIGHT) \
                             '{printf "0 0 %.3f %.3f", 4 * $$1 + 5 * channel, 2 * $$2 + 2 * channel + spine}')
# The core stands 2.16 um (eight rows) inside the die, so that the rails of the edge rows keep
# their vias (PDN-0195 removed them at the die edge) and the pins at the edge keep clear of
# the M5 straps.
export CORE_INSET        = 2.16
export CORE_AREA        := $(shell echo $(DIE_AREA) | awk -v inset=$(CORE_INSET) \
                             '{printf "%.3f %.3f %.3f %.3f", $$1 + inset, $$2 + inset, $$3 - inset, $$4 - inset}')
export FOOTPRINT_TCL     = $(ALKES_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ALKES_FLOW)/slices.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL           = $(ALKES_FLOW)/pdn.tcl
# gap between the VDD and the VSS strap of each M7 pair, whose centre lies on each slice's
# centre line. On eco-3's database with its grid rebuilt (ir-trial-m7), pairs 0.384 um
# apart read 2.05% on VDD and 2.10% on VSS, and pairs 0.096 um apart 1.79% and 1.85%,
# since each rail's V6 stack then stands 0.32 um from the slice's centre line, not 0.46.
# M7's smallest spacing is 0.032 um.
export M7_STRAP_SPACING ?= 0.096

# scan: every flop becomes a scan flop after the floorplan, and the chains are stitched
# by location after global placement
export POST_FLOORPLAN_TCL = $(ALKES_ROOT)/flow/scan/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(ALKES_FLOW)/place_gp_post.tcl
export SCAN_SCRIPTS_DIR = $(ALKES_ROOT)/flow/scan

# power bumps: 50 um array centred on the die, 25 um pads
export BUMP_PITCH        = 50
export BUMP_PAD          = 25
# M9 straps through each bump column: six of VDD west of the column centre and six of VSS
# east of it, each 2 um wide (the kit's largest M9 width) and 1 um apart. With a pair of
# 4 um straps the top dropped 4.9% on each rail at 576 mW (route-7), twice the power that
# the grid was first sized for. Pairs of 12 um straps (route-8) broke M9's width limit.
export BUMP_STRAP_WIDTH  = 2
export BUMP_STRAP_SPACING = 1
export BUMP_STRAP_COUNT  = 6

# placement
export FLOW_TEST_PINS_FREE = 1
export PLACE_DENSITY     = 0.45
export PRE_GLOBAL_PLACE_TCL = $(ALKES_FLOW)/place_hooks.tcl
# The fences are released before the first legalization (flow/alkes_mms/fences.tcl), so
# that repair and clock buffers stay where they are put.
export PRE_DETAIL_PLACE_TCL = $(ALKES_FLOW)/fences.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The detailed placement optimizer ignores regions and moved 21 cells out of the
# ingress fence, which the placement check then rejects.
export ENABLE_DPO        = 0

# clock tree: SLVT buffers only, so the flops keep their own Vt, below a trunk placed by
# script. The SDC is read again once the tree is built, before timing repair.
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# The clock gates are the tree builder's macro sinks. Its default clusters them across
# 371 um, which drew each gate's input from a leaf far along the spine, so they are
# clustered within 50 um, the size of a fenced column bank. Buffers 150 um apart and up to
# BUFx24 cut the register tree from nine levels to six: the top's registers arrived at
# 533 to 639 ps after placement at SS, against 663 to 787 with the defaults.
# Registers are clustered 20 at a time within 25 um. With 30 and the default diameter,
# leaf nets spread over up to 167 um (column bank 3 and the lookup merge on one leaf),
# and 116 register clock pins read over 50 ps of clock slew at TT on the placement's
# estimate, up to 144 ps; with 20 and 25 um, 4 pins, up to 70 ps (cts-11e).
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets \
                           -buf_list "BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL $(CTS_BUF_LIST)" \
                           -macro_clustering_max_diameter 50 -macro_clustering_size 4 \
                           -distance_between_buffers 150 -sink_clustering_size 20 \
                           -sink_clustering_max_diameter 25
export PRE_CTS_TCL       = $(ALKES_FLOW)/cts_pre.tcl
# leaf buffers farther than this (um, x plus y) from a register are brought to the
# centre of their registers (flow/alkes_mms/cts_post.tcl)
export CTS_LEAF_REACH    ?= 45
# and a register beyond that reach of its leaf buffer is hung on the nearest leaf buffer of
# the same tree within it that drives fewer registers than this; clock gates
# ("gates") stay where the tree builder hung them (flow/alkes_mms/cts_post.tcl)
export CTS_LEAF_FANOUT   ?= 24
export CTS_REHANG_KINDS  ?= registers
# A register leaf spread wider than this (um, width plus height) after the rehang is
# split into parts with copies of its buffer (flow/alkes_mms/cts_post.tcl)
export CTS_LEAF_SPAN     ?= 90
# After the tree, the top's branches are balanced at SS into a window of 40 ps that ends
# at the slices' latest register (flow/alkes_mms/clock_balance.tcl). Most of the top's
# registers hang below clock gates, whose branches end late in the window, so the mean
# arrival from which the port budgets count lies near its end. With a window of 80 ps the
# ungated registers stayed at its early end: on layout 17's placement (cts-18t1) the
# egress queue's registers, which take out_ready, were clocked about 130 ps before that
# mean, and the tree's repair ended at -23.6 ps on them; with 60 ps (cts-18t3) at -5.5 ps,
# with 40 ps (cts-18t2, 323 buffers) at 0.0 ps.
export CTS_BALANCE_END   ?= slices
export CTS_BALANCE_SKEW  ?= 40
# and balanced again on the global route's wires, which lay part of the clock on M4
# (flow/alkes_mms/grt_balance.tcl)
export GRT_CLOCK_BALANCE ?= 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(ALKES_FLOW)/cts_post.tcl
export TOP_SDC_FILE       = $(SDC_FILE)

# timing repair, with the slice's margins on slew and capacitance
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# routing: the top owns M2 to M7, and its clock M5 to M7, the layers that the tree's
# wire estimate reads. With M4 open to it, the clock's global route read the block's
# latest register 79 ps later than the tree's estimate (cts-10a), and 35 ps later with
# M5 as its lowest layer (cts-10b), without overflow.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(ALKES_FLOW)/route_pre.tcl
# The top's own global route step repairs on the routed wires and passes -allow_congestion
# to each reroute, which the stock step leaves out (GRT-0116). The overflow left after 20
# extra iterations (173 gcells at the west edge of column bank 2) had not cleared after 30,
# so the router stops at 15 and the detailed router takes the rest.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# Repair on the global-route parasitics is skipped. In grt-8 it left setup at -224 ps
# after 640 moves, and hold at -169 ps after 110 passes, in 20 minutes. Timing is
# repaired after the tree, and after detailed routing by ECO.
export SKIP_INCREMENTAL_REPAIR = 1

# The detailed router stops after iteration 8. In route-5 it went from 15,156 violations
# to 507 by iteration 7 and no lower, all of them at the in_* and out_* pins, which stand
# 0.096 um apart on alternating layers.
export DETAILED_ROUTE_END_ITERATION = 8

# The flow's own drop analysis in the final report is left out. It stopped on the bottom
# row's VSS rail (PSM-0069), whose vias pdngen removes at the die edge (PDN-0195), and
# signoff's ir check, fed from the bumps, is the one that counts.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# layout: the slices come from the slice flow's GDS, which leaves its SRAMs empty
export ADDITIONAL_GDS     = $(SLICE_GDS)
export GDS_ALLOW_EMPTY    = fake.*
