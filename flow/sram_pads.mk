# SRAM supply pads against the SRAMs' LEF pins

FLOW_HOME ?= /opt/orfs/flow
SRAM_PADS_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRAM_PADS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SRAM_PADS_LAYER_MAP ?= $(SRAM_PADS_PLATFORM)/KLayout/asap7.lyt

# The slice's SRAM masters, whose LEFs the slice flow reads from the platform
SRAM_PADS_MACROS ?= fakeram7_64x256 fakeregfile_128x64 fakeram_256x128 fakeram_256x64
SRAM_PADS_LEFS ?= $(foreach macro,$(SRAM_PADS_MACROS),$(SRAM_PADS_PLATFORM)/lef/$(macro).lef)

SRAM_PADS_SLICE_RESULTS ?= $(CURDIR)/build/flow/alkes_slice/results/asap7/alkes_slice/base
SRAM_PADS_SLICE_GDS ?= $(SRAM_PADS_SLICE_RESULTS)/6_final.gds
SRAM_PADS_DEF ?= $(SRAM_PADS_SLICE_RESULTS)/6_final.def
SRAM_PADS_GDS ?= $(CURDIR)/build/flow/alkes_mms/results/asap7/alkes_mms/$(TOP_STAGE)/6_final.gds
SRAM_PADS_REPORT ?= runs/alkes_mms/sram_pads.txt
SRAM_PADS_WORK ?= $(CURDIR)/build/sram_pads

.PHONY: sram-pads sram-pads-selftest

sram-pads:
	$(SRAM_PADS_PYTHON) scripts/sram_pads.py --gds $(SRAM_PADS_GDS) --def $(SRAM_PADS_DEF) \
		--layer-map $(SRAM_PADS_LAYER_MAP) --lef $(SRAM_PADS_LEFS) --report $(SRAM_PADS_REPORT)

sram-pads-selftest:
	PYTHON_EXE=$(SRAM_PADS_PYTHON) scripts/sram_pads_selftest.sh $(SRAM_PADS_SLICE_GDS) $(SRAM_PADS_DEF) \
		$(SRAM_PADS_LAYER_MAP) $(SRAM_PADS_WORK)/selftest $(SRAM_PADS_LEFS)
