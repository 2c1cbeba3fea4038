# Own checks on the final databases

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OWN_DIR ?= $(CURDIR)/build/own_checks
OWN_SLICE_RESULTS ?= $(CURDIR)/build/flow/alkes_slice/results/asap7/alkes_slice/base
OWN_TOP_RESULTS ?= $(CURDIR)/build/flow/alkes_mms/results/asap7/alkes_mms/$(TOP_STAGE)
OWN_SLICE_DB ?= $(OWN_SLICE_RESULTS)/6_final.odb
OWN_TOP_DB ?= $(OWN_TOP_RESULTS)/6_final.odb
OWN_LEVELS ?= slice top
OWN_JOBS ?= 3

# Flat timing inputs. A % in a SPEF path stands for the corner (SS or FF), so that
# signoff's build/signoff/NAME/parasitics/%.spef can be read instead of the flow's own.
# FLAT_PARASITICS = instance reads the slice's SPEF into each instance with read_spef -path,
# which leaves out the wire on the far side of every slice pin.
FLAT_LEVEL ?= top
FLAT_PARASITICS ?= stitched
FLAT_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(OWN_SLICE_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(OWN_TOP_RESULTS)/6_final.spef
FLAT_SLICE_SPEF ?= $(OWN_SLICE_RESULTS)/6_final.spef
FLAT_SDC ?= $(if $(filter top,$(FLAT_LEVEL)),constraints/alkes_mms.sdc,constraints/alkes_slice.sdc)
FLAT_MODES ?= func shift capture switch
FLAT_CORNERS ?= SS FF
FLAT_TIMEOUT ?= 1800

FLAT_INPUTS = --level $(FLAT_LEVEL) --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) \
	$(if $(filter top,$(FLAT_LEVEL)),--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF)) \
	--corners $(FLAT_CORNERS) --jobs $(OWN_JOBS) --timeout $(FLAT_TIMEOUT) --parasitics $(FLAT_PARASITICS)

.PHONY: own-checks own-checks-selftest flat-timing scan-enable clock-report slvt-share partition-shape \
	flat-timing-selftest scan-enable-selftest clock-report-selftest slvt-share-selftest partition-shape-selftest \
	flat-timing-selftest-slice flat-timing-selftest-top scan-enable-selftest-slice scan-enable-selftest-top \
	partition-shape-selftest-slice partition-shape-selftest-top

own-checks: flat-timing scan-enable clock-report slvt-share partition-shape

own-checks-selftest: flat-timing-selftest scan-enable-selftest clock-report-selftest slvt-share-selftest \
	partition-shape-selftest

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --sdc $(FLAT_SDC) --modes $(FLAT_MODES) \
		--output $(OWN_DIR)/flat_timing/$(FLAT_LEVEL)

# scan_en's arrival at every scan flop, clock gate and SRAM enable, by column, in the
# switch mode, where scan_en is free
scan-enable:
	$(PYTHON) scripts/scan_enable.py $(FLAT_INPUTS) --sdc $(FLAT_SDC) --mode switch \
		--output $(OWN_DIR)/scan_enable/$(FLAT_LEVEL)

clock-report:
	$(PYTHON) scripts/clock_report.py $(FLAT_INPUTS) --sdc $(FLAT_SDC) \
		--output $(OWN_DIR)/clock_report/$(FLAT_LEVEL)

slvt-share:
	$(PYTHON) scripts/slvt_share.py --levels $(OWN_LEVELS) --slice-db $(OWN_SLICE_DB) --top-db $(OWN_TOP_DB) \
		--output $(OWN_DIR)/slvt_share

partition-shape:
	$(PYTHON) scripts/partition_shape.py --levels $(OWN_LEVELS) --slice-db $(OWN_SLICE_DB) --top-db $(OWN_TOP_DB) \
		--output $(OWN_DIR)/partition_shape

# Self-tests. Each runs a check on a bad input and passes only when the check fails in the
# expected way: exit status 1 for a miss and 2 for a check that cannot run, with the given
# line in its output. Call as $(call own_expect,STATUS,TEXT,LOG,COMMAND), and look for more
# lines in the same log with $(call own_expect_line,TEXT,LOG).
OWN_SELFTEST = $(OWN_DIR)/selftest
own_expect = mkdir -p $(dir $(3)); echo "$@: running $(notdir $(basename $(3)))"; $(4) > $(3) 2>&1; status=$$?; \
	if [ $$status -eq $(1) ] && grep -qF -- '$(2)' $(3); then \
		echo "$@: fails as expected: $(2)"; \
	else \
		echo "$@: FAIL, expected status $(1) and '$(2)', got status $$status (see $(3))"; tail -n 5 $(3); exit 1; \
	fi
own_expect_line = if grep -qF -- '$(1)' $(2); then \
		echo "$@: fails as expected: $(1)"; \
	else \
		echo "$@: FAIL, no '$(1)' in $(2)"; exit 1; \
	fi

# The slice alone, func at SS, with margins that no path meets, without its SPEF, and with
# every clock gate held closed. Then the top in shift at SS, with 500 ps of outside hold on
# apb_prdata, which must miss against the top's own registers.
FLAT_SELFTEST_INPUTS = --level slice --slice-netlist $(FLAT_SLICE_NETLIST) --corners SS --modes func

flat-timing-selftest: flat-timing-selftest-slice $(if $(filter top,$(OWN_LEVELS)),flat-timing-selftest-top)

flat-timing-selftest-slice:
	@$(call own_expect,1,miss: setup in func at SS,$(OWN_SELFTEST)/flat_timing/margins.log, \
		$(PYTHON) scripts/flat_timing.py $(FLAT_SELFTEST_INPUTS) --slice-spef $(FLAT_SLICE_SPEF) \
		--sdc tests/cases/flat_timing/tight_margins.sdc --output $(OWN_SELFTEST)/flat_timing/margins)
	@$(call own_expect_line,miss: hold in func at SS,$(OWN_SELFTEST)/flat_timing/margins.log)
	@$(call own_expect,2,cannot run: $(OWN_SELFTEST)/no_such.spef not found,$(OWN_SELFTEST)/flat_timing/no_spef.log, \
		$(PYTHON) scripts/flat_timing.py $(FLAT_SELFTEST_INPUTS) --slice-spef $(OWN_SELFTEST)/no_such.spef \
		--sdc constraints/alkes_slice.sdc --output $(OWN_SELFTEST)/flat_timing/no_spef)
	@$(call own_expect,2,register clock pins get no clock on the edge that they capture on,$(OWN_SELFTEST)/flat_timing/closed_gates.log, \
		$(PYTHON) scripts/flat_timing.py $(FLAT_SELFTEST_INPUTS) --slice-spef $(FLAT_SLICE_SPEF) \
		--sdc tests/cases/flat_timing/closed_gates.sdc --output $(OWN_SELFTEST)/flat_timing/closed_gates)

flat-timing-selftest-top:
	@$(call own_expect,1,miss: hold in shift at SS,$(OWN_SELFTEST)/flat_timing/apb_output_hold.log, \
		$(PYTHON) scripts/flat_timing.py --level top --slice-netlist $(FLAT_SLICE_NETLIST) \
		--slice-spef $(FLAT_SLICE_SPEF) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
		--corners SS --modes shift --jobs 1 --sdc tests/cases/flat_timing/apb_output_hold.sdc \
		--output $(OWN_SELFTEST)/flat_timing/apb_output_hold)
	@$(call own_expect_line,-> apb_prdata[,$(OWN_SELFTEST)/flat_timing/apb_output_hold.log)
	@$(call own_expect_line,delays moved to,$(OWN_SELFTEST)/flat_timing/apb_output_hold.log)

# The slice with scan_en changing 100 ps before the next edge, and with scan_en held. Then
# the top with the window opening 2.5 ns before the edge of scan_clk3, which must miss
# hold in column 3.
ENABLE_SELFTEST_INPUTS = --level slice --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) \
	--mode switch --jobs 2

scan-enable-selftest: scan-enable-selftest-slice $(if $(filter top,$(OWN_LEVELS)),scan-enable-selftest-top)

scan-enable-selftest-slice:
	@$(call own_expect,1,miss: setup from scan_en in slice at SS,$(OWN_SELFTEST)/scan_enable/late_window.log, \
		$(PYTHON) scripts/scan_enable.py $(ENABLE_SELFTEST_INPUTS) --corners SS \
		--sdc tests/cases/scan_enable/late_window.sdc --output $(OWN_SELFTEST)/scan_enable/late_window)
	@$(call own_expect,2,no setup path from scan_en at SS,$(OWN_SELFTEST)/scan_enable/held_enable.log, \
		$(PYTHON) scripts/scan_enable.py $(ENABLE_SELFTEST_INPUTS) --corners SS \
		--sdc tests/cases/scan_enable/held_enable.sdc --output $(OWN_SELFTEST)/scan_enable/held_enable)

scan-enable-selftest-top:
	@$(call own_expect,1,miss: hold from scan_en in column 3 at FF,$(OWN_SELFTEST)/scan_enable/early_window.log, \
		$(PYTHON) scripts/scan_enable.py --level top --slice-netlist $(FLAT_SLICE_NETLIST) \
		--slice-spef $(FLAT_SLICE_SPEF) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
		--corners FF --mode switch --jobs 2 --sdc tests/cases/scan_enable/early_window.sdc \
		--output $(OWN_SELFTEST)/scan_enable/early_window)

# The slice alone at SS, driven by the weakest inverter and with one leaf overloaded
clock-report-selftest:
	@$(call own_expect,1,miss: alkes_slice insertion at SS,$(OWN_SELFTEST)/clock_report/slow.log, \
		$(PYTHON) scripts/clock_report.py --level slice --slice-netlist $(FLAT_SLICE_NETLIST) \
		--slice-spef $(FLAT_SLICE_SPEF) --corners SS --sdc tests/cases/clock_report/slow_clock.sdc \
		--output $(OWN_SELFTEST)/clock_report/slow)
	@$(call own_expect_line,miss: alkes_slice skew at SS,$(OWN_SELFTEST)/clock_report/slow.log)

# The slice with every cell in SLVT, and a missing top
slvt-share-selftest:
	@mkdir -p $(OWN_SELFTEST)/slvt_share
	@rm -f $(OWN_SELFTEST)/slvt_share/all_slvt.odb
	@echo "$@: writing $(OWN_SELFTEST)/slvt_share/all_slvt.odb"
	@SLVT_GOOD_ODB=$(OWN_SLICE_DB) SLVT_BAD_ODB=$(OWN_SELFTEST)/slvt_share/all_slvt.odb \
		openroad -no_init -exit -threads 1 tests/cases/slvt_share/all_slvt.tcl > $(OWN_SELFTEST)/slvt_share/all_slvt_write.log 2>&1 \
		|| { echo "$@: FAIL, could not write the SLVT copy (see $(OWN_SELFTEST)/slvt_share/all_slvt_write.log)"; exit 1; }
	@$(call own_expect,1,miss: slice: 100.0% SLVT against 35%,$(OWN_SELFTEST)/slvt_share/all_slvt.log, \
		$(PYTHON) scripts/slvt_share.py --levels slice --slice-db $(OWN_SELFTEST)/slvt_share/all_slvt.odb \
		--output $(OWN_SELFTEST)/slvt_share/all_slvt)
	@$(call own_expect,2,cannot run: $(OWN_SELFTEST)/no_such.odb not found,$(OWN_SELFTEST)/slvt_share/no_top.log, \
		$(PYTHON) scripts/slvt_share.py --slice-db $(OWN_SLICE_DB) --top-db $(OWN_SELFTEST)/no_such.odb \
		--output $(OWN_SELFTEST)/slvt_share/no_top)

# The slice cut to 2:1, and the top with one channel widened
partition-shape-selftest: partition-shape-selftest-slice $(if $(filter top,$(OWN_LEVELS)),partition-shape-selftest-top)

partition-shape-selftest-slice:
	@mkdir -p $(OWN_SELFTEST)/partition_shape
	@rm -f $(OWN_SELFTEST)/partition_shape/short_slice.odb
	@echo "$@: writing $(OWN_SELFTEST)/partition_shape/short_slice.odb"
	@SHAPE_GOOD_ODB=$(OWN_SLICE_DB) SHAPE_BAD_ODB=$(OWN_SELFTEST)/partition_shape/short_slice.odb \
		openroad -no_init -exit -threads 1 tests/cases/partition_shape/short_slice.tcl \
		> $(OWN_SELFTEST)/partition_shape/short_slice_write.log 2>&1 \
		|| { echo "$@: FAIL, could not write the cut slice (see $(OWN_SELFTEST)/partition_shape/short_slice_write.log)"; exit 1; }
	@$(call own_expect,1,miss: slice aspect 2.0000,$(OWN_SELFTEST)/partition_shape/short_slice.log, \
		$(PYTHON) scripts/partition_shape.py --levels slice --slice-db $(OWN_SELFTEST)/partition_shape/short_slice.odb \
		--output $(OWN_SELFTEST)/partition_shape/short_slice)
	@$(call own_expect_line,miss: slice utilization,$(OWN_SELFTEST)/partition_shape/short_slice.log)

partition-shape-selftest-top:
	@mkdir -p $(OWN_SELFTEST)/partition_shape
	@rm -f $(OWN_SELFTEST)/partition_shape/wide_channel.odb
	@echo "$@: writing $(OWN_SELFTEST)/partition_shape/wide_channel.odb"
	@SHAPE_GOOD_ODB=$(OWN_TOP_DB) SHAPE_BAD_ODB=$(OWN_SELFTEST)/partition_shape/wide_channel.odb \
		openroad -no_init -exit -threads 1 tests/cases/partition_shape/wide_channel.tcl \
		> $(OWN_SELFTEST)/partition_shape/wide_channel_write.log 2>&1 \
		|| { echo "$@: FAIL, could not write the top with a wide channel (see $(OWN_SELFTEST)/partition_shape/wide_channel_write.log)"; exit 1; }
	@$(call own_expect,1,against at most 12 um,$(OWN_SELFTEST)/partition_shape/wide_channel.log, \
		$(PYTHON) scripts/partition_shape.py --levels top --slice-db $(OWN_SLICE_DB) \
		--top-db $(OWN_SELFTEST)/partition_shape/wide_channel.odb --output $(OWN_SELFTEST)/partition_shape/wide_channel)
