# ============================================================================
# checks.mk  Targets of the project's own check scripts
# ============================================================================

# Included by the Makefile, which runs from the repository root.

RESULTS ?= build/flow/results/asap7/bfc_slice/base

CHECK_DIR ?= build/checks
CHECK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_ODB ?= $(CHECK_ODB)

# Extracted parasitics for the clock check, one file per corner. Left
# empty, the clock check estimates them from placement.
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=

# Databases that the self-test spoils. The clock check needs a built tree.
SELFTEST_ODB       ?= $(RESULTS)/3_place.odb
SELFTEST_CLOCK_ODB ?= $(RESULTS)/4_cts.odb

CHECK_OPENROAD = timeout 1800 openroad -exit -no_init -threads 4

.PHONY: checks check-fourstate check-vt check-hold check-clock checks-selftest

checks: check-fourstate check-vt check-hold check-clock

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-fourstate:
	WORK_DIR=$(CHECK_DIR)/fourstate scripts/fourstate.sh

check-vt:
	ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_vt.tcl

check-hold:
	ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl

# Each corner is timed in a session of its own, and both always run.
check-clock:
	@status=0; \
	ODB=$(CLOCK_ODB) CLOCK_CORNER=ss SPEF=$(CLOCK_SPEF_SS) CLOCK_REPORT_DIR=$(CHECK_DIR)/clock \
	    $(CHECK_OPENROAD) scripts/check_clock.tcl || status=1; \
	ODB=$(CLOCK_ODB) CLOCK_CORNER=ff SPEF=$(CLOCK_SPEF_FF) CLOCK_REPORT_DIR=$(CHECK_DIR)/clock \
	    $(CHECK_OPENROAD) scripts/check_clock.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------

# $(1) check  $(2) command  $(3) text that its FAIL line must hold
define expect_failure
	@output=$$($(2) 2>&1); status=$$?; \
	echo "$$output" | grep -E '^[a-z_]+: (PASS|FAIL)'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -qE '^[a-z_]+: FAIL  .*$(3)'; then \
	    echo "checks-selftest: $(1) fails on its bad input"; \
	else \
	    echo "checks-selftest: FAIL  $(1) did not fail on its bad input"; exit 1; \
	fi
endef

SELFTEST_DIR = $(CHECK_DIR)/selftest

checks-selftest:
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/rtl
	cp rtl/*.sv $(SELFTEST_DIR)/rtl/
	sed -i "0,/bm_valid_q *<= *1'b0;/{//d}" $(SELFTEST_DIR)/rtl/bfc_comp.sv
	! cmp -s rtl/bfc_comp.sv $(SELFTEST_DIR)/rtl/bfc_comp.sv
	$(call expect_failure,fourstate,RTL_DIR=$(SELFTEST_DIR)/rtl WORK_DIR=$(SELFTEST_DIR)/fourstate scripts/fourstate.sh,unknown after reset)

	ODB=$(SELFTEST_ODB) VT_BAD_ODB=$(SELFTEST_DIR)/vt_bad.odb $(CHECK_OPENROAD) scripts/check_vt.tcl
	$(call expect_failure,check_vt,ODB=$(SELFTEST_DIR)/vt_bad.odb $(CHECK_OPENROAD) scripts/check_vt.tcl,SLVT [0-9.]+%)

	ODB=$(SELFTEST_ODB) HOLD_BAD_ODB=$(SELFTEST_DIR)/hold_bad.odb $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl
	$(call expect_failure,check_hold_buffers,ODB=$(SELFTEST_DIR)/hold_bad.odb $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl,hold buffers [0-9.]+%)

	ODB=$(SELFTEST_CLOCK_ODB) CLOCK_CORNER=ss CLOCK_REPORT_DIR=$(SELFTEST_DIR) CLOCK_BAD_ODB=$(SELFTEST_DIR)/clock_bad.odb \
	    $(CHECK_OPENROAD) scripts/check_clock.tcl
	$(call expect_failure,check_clock,ODB=$(SELFTEST_DIR)/clock_bad.odb CLOCK_CORNER=ss CLOCK_REPORT_DIR=$(SELFTEST_DIR) $(CHECK_OPENROAD) scripts/check_clock.tcl,SS clk insertion)

	@echo "checks-selftest: PASS  every check failed on its bad input"
