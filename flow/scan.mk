# Scan chain definitions and shift simulation

PYTHON ?= python3
LEVEL ?= alkes_slice
SCAN_STAGE ?= 6_final
SCAN_SLICE_ODB ?= build/flow/alkes_slice/results/asap7/alkes_slice/base/$(SCAN_STAGE).odb
SCAN_TOP_ODB ?= build/flow/alkes_mms/results/asap7/alkes_mms/$(TOP_STAGE)/$(SCAN_STAGE).odb
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_OPENROAD = openroad -no_init -exit -threads $(SCAN_THREADS)
SLICE_CHAINS = runs/alkes_slice/scan_chains.txt
TOP_CHAINS = runs/alkes_mms/scan_chains.txt

.PHONY: chains scan-shift scan-shift-selftest

# definitions of the level's chains, and of the slice's first for the top
chains:
ifeq ($(LEVEL),alkes_slice)
	CHAINS_ODB=$(SCAN_SLICE_ODB) CHAINS_FILE=$(SLICE_CHAINS) \
	  CHAINS_COMMAND="make chains LEVEL=alkes_slice SCAN_STAGE=$(SCAN_STAGE)" \
	  $(SCAN_OPENROAD) flow/scan/write_chains.tcl
else ifeq ($(LEVEL),alkes_mms)
	CHAINS_ODB=$(SCAN_SLICE_ODB) CHAINS_FILE=$(SLICE_CHAINS) \
	  CHAINS_COMMAND="make chains LEVEL=alkes_slice SCAN_STAGE=$(SCAN_STAGE)" \
	  $(SCAN_OPENROAD) flow/scan/write_chains.tcl
	CHAINS_ODB=$(SCAN_TOP_ODB) CHAINS_FILE=$(TOP_CHAINS) CHAINS_SLICE_FILE=$(SLICE_CHAINS) \
	  CHAINS_COMMAND="make chains LEVEL=alkes_mms SCAN_STAGE=$(SCAN_STAGE)" \
	  $(SCAN_OPENROAD) flow/scan/write_chains.tcl
else
	@echo "chains: LEVEL must be alkes_slice or alkes_mms, not $(LEVEL)"; exit 2
endif

# random data through every chain of the level's netlist, with the staggered scan clocks
scan-shift: chains
ifeq ($(LEVEL),alkes_slice)
	$(PYTHON) scripts/scan_shift.py --level alkes_slice --odb $(SCAN_SLICE_ODB) --chains $(SLICE_CHAINS) \
	  --work build/scan/alkes_slice --seed $(SCAN_SEED) --threads $(SCAN_THREADS)
else
	$(PYTHON) scripts/scan_shift.py --level alkes_mms --odb $(SCAN_TOP_ODB) --chains $(TOP_CHAINS) \
	  --slice-odb $(SCAN_SLICE_ODB) --work build/scan/alkes_mms --seed $(SCAN_SEED) --threads $(SCAN_THREADS)
endif

# broken copies of the slice database, which the chain writer and the shift must reject
scan-shift-selftest:
	scripts/scan_shift_selftest.sh $(SCAN_SLICE_ODB) build/scan/selftest
