# DRC sample coverage

DRC_SEEDS ?= 2 3 4 5
DRC_SEED_CORES ?= 4
DRC_COVERAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# outline of each level (um), from its floorplan
DRC_DIE_alkes_slice = 185.49 123.66
DRC_DIE_alkes_mms = 793.71 316.08

# the pin edge of the slice's u_head_0 register file, where make sram-pads lists its edge shapes
DRC_POINTS_alkes_slice = --tile 40.524 54.396 --tile 40.524 57.852
DRC_POINTS_alkes_mms =

.PHONY: drc-seeds drc-coverage

# Run sign-off's drc again with other draws of its windows, each in its own folder
drc-seeds:
	$(foreach seed,$(DRC_SEEDS),signoff run signoff/$(LEVEL).toml --only drc --seed $(seed) -j $(DRC_SEED_CORES) \
		--out build/signoff/$(LEVEL)_drc_s$(seed) &&) true

# Count the tiles that the full sign-off run and the seeded runs checked together
drc-coverage:
	$(DRC_COVERAGE_PYTHON) scripts/drc_coverage.py --level $(LEVEL) --die $(DRC_DIE_$(LEVEL)) \
		--run default build/signoff/$(LEVEL) \
		$(foreach seed,$(DRC_SEEDS),--run "seed $(seed)" build/signoff/$(LEVEL)_drc_s$(seed)) \
		$(DRC_POINTS_$(LEVEL)) --report runs/$(LEVEL)/drc_coverage.txt
