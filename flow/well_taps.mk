# N-well taps of the top GDS

WELL_TAPS_PYTHON ?= $(or $(PYTHON_EXE),python3)
WELL_TAPS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
WELL_TAPS_RESULTS ?= $(CURDIR)/build/flow/alkes_mms/results/asap7/alkes_mms/$(TOP_STAGE)
WELL_TAPS_GDS ?= $(WELL_TAPS_RESULTS)/6_final.gds
WELL_TAPS_DEF ?= $(WELL_TAPS_RESULTS)/6_final.def
WELL_TAPS_REPORT ?= runs/alkes_mms/well_taps.txt
WELL_TAPS_SLICE_GDS ?= $(CURDIR)/build/flow/alkes_slice/results/asap7/alkes_slice/base/6_final.gds
WELL_TAPS_DIR ?= $(CURDIR)/build/well_taps

.PHONY: well-taps well-taps-selftest

# Count untapped n-wells over the whole top and in each slice's area
well-taps:
	$(WELL_TAPS_PYTHON) scripts/well_taps.py $(WELL_TAPS_GDS) --def $(WELL_TAPS_DEF) --area-master alkes_slice \
		--platform $(WELL_TAPS_PLATFORM) --report $(WELL_TAPS_REPORT)

well-taps-selftest:
	PYTHON_EXE=$(WELL_TAPS_PYTHON) scripts/well_taps_selftest.sh $(WELL_TAPS_SLICE_GDS) $(WELL_TAPS_DIR)/selftest
