# Match slice flow targets

SLICE_NUM_CORES ?= 6
SLICE_SEED ?= 42
SLICE_WORK_HOME = $(CURDIR)/build/flow/alkes_slice
SLICE_CONFIG = $(CURDIR)/flow/alkes_slice/config.mk
SLICE_VARIANT ?= base

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4
# has no scan twin, and SDF* stays usable so that repair can size the scan flops.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(SLICE_WORK_HOME) \
	FLOW_VARIANT=$(SLICE_VARIANT) \
	NUM_CORES=$(SLICE_NUM_CORES) \
	OR_SEED=$(SLICE_SEED) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_RESULTS = $(SLICE_WORK_HOME)/results/asap7/alkes_slice/$(SLICE_VARIANT)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-eco slice-clean slice-early slice-report slice-picture

slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

slice-place: slice-floorplan
	$(SLICE_ORFS) place

slice-cts: slice-place
	$(SLICE_ORFS) cts

slice-route: slice-cts
	$(SLICE_ORFS) route

slice-final: slice-route
	$(SLICE_ORFS) finish

# constraints and taps on the placed slice
slice-early: slice-place
	signoff run signoff/alkes_slice.toml --early $(SLICE_RESULTS)/3_place.odb

slice-clean:
	rm -rf $(SLICE_WORK_HOME)/*/asap7/alkes_slice/$(SLICE_VARIANT)

# timing, cell counts and area of the placed slice
slice-report: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alkes_slice/report_place.tcl \
		RUN_LOG_NAME_STEM=3_report REPORT_ODB=$(SLICE_RESULTS)/3_place.odb

# placement picture for the run records
SLICE_PICTURE_DIR = $(SLICE_WORK_HOME)/pictures
slice-picture: slice-place
	mkdir -p $(SLICE_PICTURE_DIR)
	PICTURE_ODB=$(SLICE_RESULTS)/3_place.odb PICTURE_BOXES=$(SLICE_PICTURE_DIR)/place.txt \
		openroad -no_init -exit -threads 1 flow/alkes_slice/picture_boxes.tcl
	$(PYTHON_EXE) flow/alkes_slice/picture.py $(SLICE_PICTURE_DIR)/place.txt runs/alkes_slice/place.png

# ECO on the routed slice: paths to endpoints under SLICE_ECO_HOLD_MARGIN ps of hold at
# the fast corner take RVT twins of their buffers and inverters (none: the database stays
# as it is), drivers of nets near the slew limit take their SLVT twin, then the final
# report and the GDS are made again. The flow's extraction read hold 2.1 ps below
# sign-off's on route-7.
SLICE_ECO_HOLD_MARGIN ?= 4
slice-eco: slice-final
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alkes_slice/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold \
		ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/alkes_slice/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew
	touch $(SLICE_RESULTS)/6_1_fill.sdc
	$(SLICE_ORFS) do-6_report do-gds
