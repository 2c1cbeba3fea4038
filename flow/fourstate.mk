# Four-state reset simulation

FLOW_HOME ?= /opt/orfs/flow
FOURSTATE_DIR = $(CURDIR)/build/fourstate
FOURSTATE_BROKEN_FLOP = u_egress_queue.out_valid

.PHONY: fourstate fourstate-selftest

# the design's sources, patched (flow/design_src.mk)
fourstate: design-src
	FLOW_HOME=$(FLOW_HOME) FOURSTATE_RTL_DIR=build/src/rtl bash scripts/fourstate.sh $(FOURSTATE_DIR)/rtl

# The same check on a copy without the reset of one control flop must fail in the bench.
fourstate-selftest: design-src
	@FLOW_HOME=$(FLOW_HOME) FOURSTATE_RTL_DIR=build/src/rtl bash scripts/fourstate.sh $(FOURSTATE_DIR)/broken $(FOURSTATE_BROKEN_FLOP); \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "fourstate-selftest: the copy without the reset of $(FOURSTATE_BROKEN_FLOP) fails, as it must"; \
	elif [ $$status -eq 0 ]; then \
		echo "fourstate-selftest: the copy without the reset of $(FOURSTATE_BROKEN_FLOP) passes, so the check is blind"; \
		exit 1; \
	else \
		echo "fourstate-selftest: the check could not run"; \
		exit 1; \
	fi
