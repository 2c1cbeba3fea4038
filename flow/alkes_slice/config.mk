# Match slice flow settings

SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME = alkes_slice
export DESIGN_NICKNAME = alkes_slice
export PLATFORM = asap7

# design sources
SLICE_MODULES = alkes_gear_pkg alkes_slice alkes_slice_control alkes_slice_ingress alkes_feeder \
                alkes_analysis alkes_hash alkes_matcher alkes_verify alkes_sampler alkes_crc64 \
                alkes_slice_summary alkes_fingerprint alkes_sram_64x256 alkes_sram_256x128 \
                alkes_sram_256x64 alkes_regfile_128x64 alkes_clock_gate
export VERILOG_FILES ?= $(foreach module,$(SLICE_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/alkes_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
SLICE_MACROS = fakeram7_64x256 fakeregfile_128x64 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
# Synthesis maps at the slow corner. Later stages time slow and fast together, and the
# SRAMs' typical views stand in at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# RVT comes first, so flops, ties and clock buffers are RVT and faster cells are taken
# only where a path needs them.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0

# The gear tables are 256 x 32 constant arrays, which map to logic rather than to a memory.
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
# The first synthesis gave 3,060 um2 of cells. Scan flops (+300), repair and the tree (+15%),
# hold buffers (+250) and taps (+120) bring that to about 4,230 um2, and with 7,736 um2 of
# SRAMs 54% needs a core of 22,200 um2: 183.3 x 121.5 um at 3:2, with 1.08 um all round.
export DIE_AREA = 0 0 185.49 123.66
export CORE_AREA = 1.08 1.08 184.41 122.58
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan_post.tcl
export SCAN_SCRIPTS_DIR = $(PROJECT_ROOT)/flow/scan

# routing layers and parasitics
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/parasitics.tcl

# placement
# Cells fill about 26% of the free rows. At 0.60 the placer packed them into 43% of the
# rows and overflowed 4.6% of the routing cells, and left no room beside the SRAM pins
# for hold buffers.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/place_skip_io_post.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/place_gp_post.tcl

# The pin placer packs each group where the first placement, made without pins, left its
# cells, which pulled the logic to the middle of the slice. A minimum distance spreads each
# group over its part of the edge.
export PLACE_PINS_ARGS = -min_distance 0.2

# timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# The first routed slice had 19 pins at 330 ps against Liberty's 320, on nets that repair
# had sized to the limit on estimated wires. Repair aims 20% under the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export SLICE_SDC_FILE = $(SDC_FILE)

# layout
# The fakeregfile and fakeram views have a LEF and no layout, so the merge leaves them
# empty rather than stopping.
export GDS_ALLOW_EMPTY = fake.*
