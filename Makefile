# Alkes-MMS

PYTHON ?= python3
THREADS ?= 6
export THREADS

.PHONY: all gear cases bench check check-floorplan early signoff views clean

all: check

# generated sources
gear: rtl/alkes_gear_pkg.sv

rtl/alkes_gear_pkg.sv: model/gen_gear.py
	$(PYTHON) model/gen_gear.py > $@

cases:
	$(PYTHON) model/gen_cases.py

# function: design and bench at both levels
bench: design-src
	signoff run signoff/alkes_mms.toml --only lock,design,bench
	signoff run signoff/alkes_slice.toml --only lock,design,bench

# The top's final database: the timing ECO's (make top-eco) on the routed top. Set
# TOP_STAGE=base for the routed top before its ECO.
TOP_STAGE ?= eco
export TOP_STAGE

-include flow/alkes_slice.mk
-include flow/alkes_mms.mk
-include flow/checks.mk
-include flow/fourstate.mk
-include flow/handoff.mk
-include flow/shift_power.mk
-include flow/scan.mk
-include flow/own_checks.mk
-include flow/eco.mk
-include flow/well_taps.mk
-include flow/sram_pads.mk
-include flow/drc_coverage.mk
-include flow/dedup_window.mk
-include flow/design_src.mk

# landing checks, as CI runs them
check:
	bash scripts/check.sh

# every level from a clean checkout to GDS, the sign-off command and the own checks
signoff:
	bash scripts/signoff.sh
