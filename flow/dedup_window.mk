# Dedup window ECO sources

DEDUP_WINDOW_ECO = eco/dedup_window
DEDUP_WINDOW_SRC = build/eco/dedup_window/src

# The RTL patch goes first, and every other patch follows in name order.
DEDUP_WINDOW_PATCHES = $(DEDUP_WINDOW_ECO)/rtl.patch \
  $(filter-out $(DEDUP_WINDOW_ECO)/rtl.patch,$(sort $(wildcard $(DEDUP_WINDOW_ECO)/*.patch)))

.PHONY: eco-src

# copy the frozen sources, then apply every patch without fuzz
eco-src: $(DEDUP_WINDOW_ECO)/rtl.patch
	rm -rf $(DEDUP_WINDOW_SRC)
	mkdir -p $(DEDUP_WINDOW_SRC)
	cp -R rtl tb models model tests design.json $(DEDUP_WINDOW_SRC)/
	@for patch_file in $(DEDUP_WINDOW_PATCHES); do \
	  echo "eco-src: applying $$patch_file"; \
	  patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(DEDUP_WINDOW_SRC) -i $(CURDIR)/$$patch_file \
	    || { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	done
	@echo "eco-src: sources patched in $(DEDUP_WINDOW_SRC)"

# The start database is release 1.1's routed top after its timing ECO (eco-15), in the top's
# work folder of a release build. Set DEDUP_WINDOW_START where that build lies outside this
# tree. Nothing is written under it.
DEDUP_WINDOW_START ?= $(TOP_WORK)
DEDUP_WINDOW_START_STAGE ?= eco
DEDUP_WINDOW_VIEWS = $(DEDUP_WINDOW_START)/slice_views
DEDUP_WINDOW_RELEASE_NETLIST = $(DEDUP_WINDOW_START)/results/asap7/alkes_mms/base/1_2_yosys.v
DEDUP_WINDOW_START_NETLIST = $(DEDUP_WINDOW_START)/results/asap7/alkes_mms/$(DEDUP_WINDOW_START_STAGE)/6_final.v
DEDUP_WINDOW_SYNTH = $(CURDIR)/build/eco/dedup_window/synth
DEDUP_WINDOW_NETLIST = $(DEDUP_WINDOW_SYNTH)/results/asap7/alkes_mms/base/1_2_yosys.v
DEDUP_WINDOW_PATCH = build/eco/dedup_window/patch
DEDUP_WINDOW_CORES ?= 2

# top-synth's command, with its own work folder and the start's slice views
DEDUP_WINDOW_FLOW = $(TOP_MAKE) --no-print-directory WORK_HOME=$(DEDUP_WINDOW_SYNTH) \
  SLICE_VIEWS=$(DEDUP_WINDOW_VIEWS) NUM_CORES=$(DEDUP_WINDOW_CORES)

.PHONY: eco-synth eco-patch

# synthesize the patched top as the release did, with its RTL list moved to the patched copy
eco-synth: eco-src
	@test -s $(DEDUP_WINDOW_VIEWS)/alkes_slice_slow.lib -a -s $(DEDUP_WINDOW_VIEWS)/alkes_slice.lef \
	  || { echo "eco-synth: no slice views in $(DEDUP_WINDOW_VIEWS)"; exit 1; }
	rm -rf $(DEDUP_WINDOW_SYNTH)
	@release_files="$$($(DEDUP_WINDOW_FLOW) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: *//p')"; \
	patched_files="$$(echo $$release_files | sed 's|$(CURDIR)/rtl/|$(CURDIR)/$(DEDUP_WINDOW_SRC)/rtl/|g')"; \
	for source_file in $$patched_files; do \
	  case $$source_file in $(CURDIR)/$(DEDUP_WINDOW_SRC)/rtl/*) ;; \
	    *) echo "eco-synth: $$source_file is not in the patched copy"; exit 1;; esac; \
	  test -s $$source_file || { echo "eco-synth: $$source_file is missing"; exit 1; }; \
	done; \
	echo "eco-synth: synthesizing $$(echo $$patched_files | wc -w) patched sources into $(DEDUP_WINDOW_SYNTH)"; \
	$(DEDUP_WINDOW_FLOW) VERILOG_FILES="$$patched_files" synth
	@echo "eco-synth: netlist $(DEDUP_WINDOW_NETLIST)"

# functional patch of eco-synth's netlist against the release's synthesis and the start
# database's netlist, with the Liberty files that synthesis read
eco-patch:
	@liberty_files="$$($(DEDUP_WINDOW_FLOW) -s print-LIB_FILES | sed -n 's/^LIB_FILES: *//p')"; \
	test -n "$$liberty_files" || { echo "eco-patch: the flow gives no Liberty files"; exit 1; }; \
	$(PYTHON) scripts/eco_patch_netlist.py --patched $(DEDUP_WINDOW_NETLIST) \
	  --release $(DEDUP_WINDOW_RELEASE_NETLIST) --start $(DEDUP_WINDOW_START_NETLIST) \
	  --chains $(TOP_RUNS)/scan_chains.txt --liberty $$liberty_files --output $(DEDUP_WINDOW_PATCH)
