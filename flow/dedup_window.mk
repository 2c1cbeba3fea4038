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

# All-layer ECO on the start database: the functional patch, scan and clock of the new
# flops and their placement (flow/alkes_mms/eco_dedup.tcl); the changed nets routed with
# every other wire held (eco_dedup_hold.py, eco_dedup_route.tcl, eco_dedup_splice.py);
# timing on an extraction of the routed patch (eco_dedup_timing.tcl); repair of the ECO's
# own nets (eco_dedup_repair.tcl), whose nets are routed the same way; fill
# (eco_dedup_fill.tcl); then the release ECO's final report and GDS, timing on that final
# SPEF, and the chain definitions of the result
DEDUP_ECO = $(CURDIR)/build/eco/dedup_window
DEDUP_ECO_START = $(DEDUP_ECO)/start
DEDUP_ECO_RESULTS = $(DEDUP_ECO)/results
DEDUP_ECO_REPORTS = $(DEDUP_ECO)/reports
DEDUP_ECO_CORES ?= 6
# Rounds of the held routing (flow/alkes_mms/eco_dedup_route.tcl), and the router passes
# of each round but the last
DEDUP_ROUTE_ROUNDS ?= 3
DEDUP_ROUTE_PROBE_ITERATION ?= 8
# sign-off's extraction of the start database, and the slice GDS that its GDS merged in
DEDUP_WINDOW_START_SPEF ?= $(DEDUP_WINDOW_START)/../../signoff/alkes_mms/parasitics
DEDUP_WINDOW_SLICE_GDS ?= $(DEDUP_WINDOW_START)/../alkes_slice/results/asap7/alkes_slice/base/6_final.gds
DEDUP_WINDOW_START_RESULTS = $(DEDUP_WINDOW_START)/results/asap7/alkes_mms/$(DEDUP_WINDOW_START_STAGE)
DEDUP_ECO_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(DEDUP_ECO)/flow \
  FLOW_VARIANT=dedup NUM_CORES=$(DEDUP_ECO_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  SLICE_VIEWS=$(DEDUP_ECO_START)/slice_views SLICE_GDS=$(DEDUP_ECO_START)/alkes_slice.gds \
  RESULTS_DIR=$(DEDUP_ECO_RESULTS) LOG_DIR=$(DEDUP_ECO)/logs REPORTS_DIR=$(DEDUP_ECO_REPORTS) \
  OBJECTS_DIR=$(DEDUP_ECO)/objects ECO_SDC=$(CURDIR)/constraints/alkes_mms.sdc \
  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  DEDUP_PREFIX=eco_dedup_ DEDUP_START_DB=$(DEDUP_ECO_START)/6_final.odb DEDUP_START_SPEF_DIR=$(DEDUP_ECO_START) \
  DEDUP_PATCH=$(CURDIR)/$(DEDUP_WINDOW_PATCH)/patch.json DEDUP_CHAINS=$(TOP_RUNS)/scan_chains.txt \
  DEDUP_FIGURES=$(DEDUP_ECO_RESULTS)/eco_dedup_figures.txt DEDUP_SNAPSHOT=$(DEDUP_ECO_RESULTS)/eco_dedup_start.tcl \
  DEDUP_FILLERS=$(DEDUP_ECO_RESULTS)/eco_dedup_fillers.txt \
  DEDUP_ROUTE_ROUNDS=$(DEDUP_ROUTE_ROUNDS) DEDUP_ROUTE_PROBE_ITERATION=$(DEDUP_ROUTE_PROBE_ITERATION)
DEDUP_ECO_RUN = $(DEDUP_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/alkes_mms

# Route the nets listed in results/STEM.nets of results/STEM.def, every other routed net
# held, in rounds that may release held nets (flow/alkes_mms/eco_dedup_route.tcl), and
# copy their wires into results/6_1_dedup_STEM.odb, written as OUTPUT.odb
define DEDUP_ECO_ROUTE
	rm -f $(DEDUP_ECO_RESULTS)/eco_dedup_$(1).released $(DEDUP_ECO_RESULTS)/eco_dedup_$(1).route_state
	touch $(DEDUP_ECO_RESULTS)/eco_dedup_$(1).released
	@tech_lef="$$($(DEDUP_ECO_MAKE) --no-print-directory -s print-TECH_LEF | sed -n 's/^TECH_LEF: *//p')"; \
	for round in $$(seq 1 $(DEDUP_ROUTE_ROUNDS)); do \
	  echo "eco-dedup: $(1) routing, round $$round"; \
	  $(PYTHON) flow/alkes_mms/eco_dedup_hold.py --def $(DEDUP_ECO_RESULTS)/eco_dedup_$(1).def \
	    --nets $(DEDUP_ECO_RESULTS)/eco_dedup_$(1).nets --released $(DEDUP_ECO_RESULTS)/eco_dedup_$(1).released \
	    --tech-lef "$$tech_lef" --output $(DEDUP_ECO_RESULTS)/eco_dedup_$(1)_held.def || exit 1; \
	  $(DEDUP_ECO_RUN)/eco_dedup_route.tcl RUN_LOG_NAME_STEM=6_dedup_$(1)_route_$$round DEDUP_ROUTE_ROUND=$$round \
	    DEDUP_ROUTE_DEF=$(DEDUP_ECO_RESULTS)/eco_dedup_$(1)_held.def DEDUP_ROUTE_DB=$(DEDUP_ECO_RESULTS)/eco_dedup_$(1)_routed.odb \
	    DEDUP_ROUTE_REPORT_STEM=$(DEDUP_ECO_REPORTS)/eco_dedup_$(1)_route \
	    DEDUP_ROUTE_RELEASED=$(DEDUP_ECO_RESULTS)/eco_dedup_$(1).released \
	    DEDUP_ROUTE_STATE=$(DEDUP_ECO_RESULTS)/eco_dedup_$(1).route_state || exit 1; \
	  grep -qx done $(DEDUP_ECO_RESULTS)/eco_dedup_$(1).route_state && break; \
	done; \
	grep -qx done $(DEDUP_ECO_RESULTS)/eco_dedup_$(1).route_state \
	  || { echo "eco-dedup: $(1) routing not done after $(DEDUP_ROUTE_ROUNDS) rounds"; exit 1; }
	$(DEDUP_ECO_RUN)/eco_dedup_splice.py RUN_LOG_NAME_STEM=6_dedup_$(1)_splice \
	  DEDUP_ROUTE_RELEASED=$(DEDUP_ECO_RESULTS)/eco_dedup_$(1).released \
	  DEDUP_SPLICE_DB=$(DEDUP_ECO_RESULTS)/6_1_dedup_$(1).odb DEDUP_ROUTE_DB=$(DEDUP_ECO_RESULTS)/eco_dedup_$(1)_routed.odb \
	  DEDUP_SPLICE_NETS=$(DEDUP_ECO_RESULTS)/eco_dedup_$(1).nets DEDUP_SPLICE_OUT=$(DEDUP_ECO_RESULTS)/$(2).odb
endef

.PHONY: eco-dedup-start eco-dedup eco-dedup-chains

# copy the start database, its sign-off extraction, the slice views and the slice GDS
eco-dedup-start:
	@for source_file in $(DEDUP_WINDOW_START_RESULTS)/6_final.odb $(DEDUP_WINDOW_START_RESULTS)/6_final.sdc \
	  $(DEDUP_WINDOW_START_SPEF)/SS.spef $(DEDUP_WINDOW_START_SPEF)/FF.spef $(DEDUP_WINDOW_VIEWS)/alkes_slice.lef \
	  $(DEDUP_WINDOW_SLICE_GDS); do \
	  test -s $$source_file || { echo "eco-dedup: $$source_file is missing"; exit 1; }; \
	done
	@test $(DEDUP_WINDOW_START_SPEF)/SS.spef -nt $(DEDUP_WINDOW_START_RESULTS)/6_final.odb \
	  || { echo "eco-dedup: $(DEDUP_WINDOW_START_SPEF)/SS.spef is older than the start database"; exit 1; }
	mkdir -p $(DEDUP_ECO_START)/slice_views
	cp $(DEDUP_WINDOW_START_RESULTS)/6_final.odb $(DEDUP_WINDOW_START_RESULTS)/6_final.sdc $(DEDUP_ECO_START)/
	cp $(DEDUP_WINDOW_START_SPEF)/SS.spef $(DEDUP_WINDOW_START_SPEF)/FF.spef $(DEDUP_ECO_START)/
	cp $(DEDUP_WINDOW_VIEWS)/alkes_slice.lef $(DEDUP_WINDOW_VIEWS)/alkes_slice_*.lib $(DEDUP_ECO_START)/slice_views/
	cp $(DEDUP_WINDOW_SLICE_GDS) $(DEDUP_ECO_START)/alkes_slice.gds

eco-dedup: eco-dedup-start
	@test -s $(DEDUP_WINDOW_PATCH)/patch.json || { echo "eco-dedup: no $(DEDUP_WINDOW_PATCH)/patch.json, run make eco-patch"; exit 1; }
	rm -rf $(DEDUP_ECO_RESULTS) $(DEDUP_ECO)/logs $(DEDUP_ECO_REPORTS) $(DEDUP_ECO)/objects $(DEDUP_ECO)/flow
	$(DEDUP_ECO_RUN)/eco_dedup.tcl RUN_LOG_NAME_STEM=6_dedup
	$(call DEDUP_ECO_ROUTE,patch,6_1_dedup_route)
	$(DEDUP_ECO_RUN)/eco_dedup_timing.tcl RUN_LOG_NAME_STEM=6_dedup_route_timing DEDUP_TIMING_STEP=route \
	  DEDUP_TIMING_DB=$(DEDUP_ECO_RESULTS)/6_1_dedup_route.odb DEDUP_TIMING_SPEF=$(DEDUP_ECO_RESULTS)/eco_dedup_route.spef \
	  DEDUP_TIMING_EXTRACT=1 DEDUP_TIMING_DRC=$(DEDUP_ECO_REPORTS)/eco_dedup_patch_route_drc.rpt
	$(DEDUP_ECO_RUN)/eco_dedup_repair.tcl RUN_LOG_NAME_STEM=6_dedup_repair
	$(call DEDUP_ECO_ROUTE,repair,6_1_dedup_repair_route)
	$(DEDUP_ECO_RUN)/eco_dedup_fill.tcl RUN_LOG_NAME_STEM=6_dedup_fill
	$(DEDUP_ECO_MAKE) do-6_report do-gds
	$(DEDUP_ECO_RUN)/eco_dedup_timing.tcl RUN_LOG_NAME_STEM=6_dedup_final_timing DEDUP_TIMING_STEP=final \
	  DEDUP_TIMING_DB=$(DEDUP_ECO_RESULTS)/6_final.odb DEDUP_TIMING_SPEF=$(DEDUP_ECO_RESULTS)/6_final.spef \
	  DEDUP_TIMING_EXTRACT=0 DEDUP_TIMING_DRC=$(DEDUP_ECO_REPORTS)/eco_dedup_repair_route_drc.rpt
	$(MAKE) --no-print-directory eco-dedup-chains
	@echo "eco-dedup: figures by step"
	@cat $(DEDUP_ECO_RESULTS)/eco_dedup_figures.txt

# chain definitions of the ECO's database, by the project's chain writer
eco-dedup-chains:
	CHAINS_ODB=$(DEDUP_ECO_RESULTS)/6_final.odb CHAINS_FILE=$(DEDUP_ECO)/scan_chains.txt \
	  CHAINS_SLICE_FILE=$(SLICE_CHAINS) CHAINS_COMMAND="make eco-dedup-chains" \
	  $(SCAN_OPENROAD) flow/scan/write_chains.tcl
