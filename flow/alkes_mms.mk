# Alkes-MMS top flow

FLOW_HOME      ?= /opt/orfs/flow
TOP_CONFIG     := $(CURDIR)/flow/alkes_mms/config.mk
TOP_WORK       ?= $(CURDIR)/build/flow/alkes_mms
TOP_RESULTS     = $(TOP_WORK)/results/asap7/alkes_mms/base
TOP_REPORTS     = $(TOP_WORK)/reports/asap7/alkes_mms/base
TOP_RUNS       ?= $(CURDIR)/runs/alkes_mms
SLICE_WORK     ?= $(CURDIR)/build/flow/alkes_slice
SLICE_CONFIG   ?= $(CURDIR)/flow/alkes_slice/config.mk
NUM_CORES      := 12
TOP_SETTING     = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG))
SEED           ?= 1
SPINE_ROUTE_ITERATIONS ?= 50
TOP_VIEWS      ?= $(TOP_WORK)/slice_views
# the slowest edge in ps that the top may bring to a slice's data input (slice views)
export SLICE_INPUT_TRANSITION ?= 80

# ORFS settings that the platform would otherwise overwrite. DFFHQx4 has no scan
# twin, so keep it out of the netlist. SDF* stays usable so that repair can size the
# scan flops that replace every flop after the floorplan.
TOP_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TOP_MAKE        = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
                  NUM_CORES=$(NUM_CORES) PLACE_PINS_ARGS="-random_seed $(SEED)" \
                  DONT_USE_CELLS="$(TOP_DONT_USE)" SLICE_VIEWS=$(TOP_VIEWS)

.PHONY: top-synth top-floorplan top-place top-grt top-cts top-route top-final top-clock-report \
        top-views top-bumps top-picture top-picture-final top-clean

# synthesis of the patched sources (flow/design_src.mk), with the slices as black boxes
top-synth: design-src
	$(TOP_MAKE) synth

# floorplan, slice placement, pins and power grid
top-floorplan: top-synth
	$(TOP_MAKE) floorplan

# placement of the spine logic
top-place: top-floorplan
	$(TOP_MAKE) place

# global route of the placed top, with the spine's overflow and the slow corner's slack
top-grt: top-place
	$(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/spine_route.tcl RUN_LOG_NAME_STEM=5_spine_route \
	  SPINE_ROUTE_ITERATIONS=$(SPINE_ROUTE_ITERATIONS)

# clock tree, with timing repair on the built tree
top-cts: top-place
	$(TOP_MAKE) cts

# global route by the top's own step, which keeps the congestion that it was allowed, with
# the clock balanced again on its wires (GRT_CLOCK_BALANCE), then the stock detailed
# route. Each runs only when its database is missing or older than the one before it,
# so that top-final does not route a routed top again.
top-route: top-cts
	if [ ! -e $(TOP_RESULTS)/5_1_grt.odb ] || [ $(TOP_RESULTS)/4_1_cts.odb -nt $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  rm -f $(TOP_RESULTS)/5_1_1_grt.odb; \
	  $(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt || exit 1; \
	  if [ -e $(TOP_RESULTS)/5_1_1_grt.odb ]; then \
	    $(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/grt_balance.tcl RUN_LOG_NAME_STEM=5_1_2_grt_balance || exit 1; \
	  fi; \
	fi
	if [ ! -e $(TOP_RESULTS)/5_route.odb ] || [ $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/5_route.odb ]; then \
	  $(TOP_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
	fi

# fill, the slices' GDS merged in, and the final reports
top-final: top-route
	$(TOP_MAKE) finish

# insertion and skew from the clk pin to every register, slices' included, one corner per session
top-clock-report:
	$(call TOP_CLOCK_REPORT,slow,WC)
	$(call TOP_CLOCK_REPORT,fast,BC)

TOP_CLOCK_REPORT = $(TOP_MAKE) CORNERS= CORNER=$(2) SLICE_CORNER=$(1) REPORT_CORNER=$(1) \
	  run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(1)

# slice abstract and timing views from the slice flow's newest database, one corner per session
top-views:
	$(call TOP_SLICE_VIEWS,slow,WC)
	$(call TOP_SLICE_VIEWS,fast,BC)
	$(call TOP_SLICE_VIEWS,typical,TC)

TOP_SLICE_VIEWS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(TOP_WORK)/slice_session \
	  NUM_CORES=$(NUM_CORES) CORNERS= CORNER=$(2) VIEW_CORNER=$(1) SLICE_WORK=$(SLICE_WORK) \
	  SLICE_SDC=$(CURDIR)/constraints/alkes_slice.sdc SLICE_VIEWS=$(TOP_VIEWS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/slice_views.tcl RUN_LOG_NAME_STEM=slice_views_$(1)

# bump array and the IR-drop feed points. The sign-off configuration includes the
# feed points, so they are kept beside the flow rather than in the build.
top-bumps:
	python3 flow/alkes_mms/bumps.py --pitch $(call TOP_SETTING,BUMP_PITCH) --pad $(call TOP_SETTING,BUMP_PAD) \
	  --strap-width $(call TOP_SETTING,BUMP_STRAP_WIDTH) --strap-spacing $(call TOP_SETTING,BUMP_STRAP_SPACING) \
	  --strap-count $(call TOP_SETTING,BUMP_STRAP_COUNT) \
	  --die-area "$$($(TOP_MAKE) -s print-DIE_AREA | sed -n 's/^DIE_AREA: *//p')" \
	  --output $(CURDIR)/flow/alkes_mms/bumps.toml --csv $(TOP_WORK)/bumps.csv

# picture of the placed top
top-picture: top-place
	mkdir -p $(TOP_RUNS)
	$(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/picture.py RUN_LOG_NAME_STEM=picture \
	  PICTURE=$(TOP_RUNS)/alkes_mms_place.png

# picture of the routed top, the ECO's database (TOP_STAGE), with its signal wires
top-picture-final:
	mkdir -p $(TOP_RUNS)
	$(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms/picture.py RUN_LOG_NAME_STEM=picture_final \
	  PICTURE_DB=$(TOP_WORK)/results/asap7/alkes_mms/$(TOP_STAGE)/6_final.odb PICTURE_WIRES=1 \
	  PICTURE=$(TOP_RUNS)/final.png

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
