# ============================================================================
# Makefile  Flow, checks and sign-off of the beam-combining slice
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash

WORK    = build/flow
RESULTS = $(WORK)/results/asap7/bfc_slice/base
LOGS    = $(WORK)/logs/asap7/bfc_slice/base
STAMPS  = $(WORK)/stamps
HISTORY = $(WORK)/history
CONFIG  = signoff/bfc_slice.toml

RTL      = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/bfc_slice.func.sdc
SETTINGS = flow/config.mk

MAX_ROUTING_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)

# ----------------------------------------------------------------------------
# ORFS
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list goes on ORFS's command
# line. DFFHQx4 has no scan twin, RVT serves only as the port drivers of the
# constraints, and SLVT is kept out of synthesis and left to repair.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK)

# A stage runs again only when the content of its inputs, its ORFS targets
# and barred cells, the stage before it, or flow/config.mk down to the end of
# the stage's own section changed. Its stamp holds the hash of all of them,
# and each run keeps a copy of its logs under $(HISTORY).
#   $(1) stage  $(2) input files  $(3) stage before  $(4) ORFS targets
#   $(5) cells barred  $(6) result  $(7) log prefix  $(8) next section
define run_stage
	@mkdir -p $(STAMPS) $(HISTORY)
	@sum=$$( { echo '$(2)'; cat $(2); awk '$$0 == "# $(8)" {exit} {print}' $(SETTINGS); cat $(STAMPS)/$(3).sum 2>/dev/null; echo '$(4) $(5)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(RESULTS)/$(6) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1).sum 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(RESULTS)/$(6) kept"; \
	else \
	    rm -f $(STAMPS)/$(1).sum; \
	    run=$(HISTORY)/$$(date -u +%Y%m%dT%H%M%S)-$(1); \
	    $(ORFS) DONT_USE_CELLS='$(5)' $(4); status=$$?; \
	    mkdir -p $$run && cp $(LOGS)/$(7)* $$run/ 2>/dev/null; \
	    [ $$status -eq 0 ] || { echo "$(1): failed, logs in $$run"; exit 1; }; \
	    echo $$sum > $(STAMPS)/$(1).sum; \
	fi
endef

# Clock arrivals on an ECO round's last extraction, at SS and FF. A limit
# missed there is printed and the flow goes on, since the sign-off step
# judges the final slice. A report that is not made stops the flow.
#   $(1) result of the round
define round_clock
	@for corner in ss ff; do \
	    ODB=$(RESULTS)/$(1).odb CLOCK_CORNER=$$corner SPEF=$(RESULTS)/$(1)_after.spef CLOCK_REPORT_DIR=$(LOGS)/$(1)_clock \
	        $(CHECK_OPENROAD) scripts/check_clock.tcl > $(LOGS)/$(1)_clock_$$corner.log 2>&1; \
	    grep '^check_clock: \(PASS\|FAIL\) ' $(LOGS)/$(1)_clock_$$corner.log || \
	        { echo "$(1): no clock report at $$corner, log in $(LOGS)/$(1)_clock_$$corner.log"; exit 1; }; \
	done
endef

FLOORPLAN_FILES = $(wildcard flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/pin_order.cfg flow/scan_replace.tcl)

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan global_place place cts grt route eco eco2 eco_vt final

synth:
	$(call run_stage,synth,$(RTL) $(FUNC_SDC),,clean_synth do-yosys-canonicalize do-yosys do-1_synth,$(SYNTH_DONT_USE),1_synth.odb,1_,Timing repair)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_FILES),synth,do-floorplan,$(DONT_USE),2_floorplan.odb,2_,Placement)

global_place: floorplan
	$(call run_stage,global_place,flow/scan_stitch.tcl,floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(DONT_USE),3_3_place_gp.odb,3_,Clock tree)

place: global_place
	$(call run_stage,place,,global_place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(DONT_USE),3_place.odb,3_,Clock tree)

cts: place
	$(call run_stage,cts,flow/clock.tcl flow/macro_clock.tcl flow/cts.tcl $(FUNC_SDC),place,do-cts,$(DONT_USE),4_cts.odb,4_,Final report)

grt: cts
	$(call run_stage,grt,flow/global_route.tcl,cts,do-5_1_grt,$(DONT_USE),5_1_grt.odb,5_1,Final report)

route: grt
	$(call run_stage,route,,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(DONT_USE),5_route.odb,5_,Final report)

eco: route
	$(call run_stage,eco,flow/eco.tcl flow/slew_split.tcl $(FUNC_SDC),route,ECO_ROUND=1 RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run,$(DONT_USE),5_4_eco.odb,5_4_eco.,)
	$(call round_clock,5_4_eco)

eco2: eco
	$(call run_stage,eco2,flow/eco.tcl flow/slew_split.tcl $(FUNC_SDC),eco,ECO_ROUND=2 RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco2 run,$(DONT_USE),5_4_eco2.odb,5_4_eco2,)
	$(call round_clock,5_4_eco2)

eco_vt: eco2
	$(call run_stage,eco_vt,flow/eco_vt.tcl $(FUNC_SDC),eco2,RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt run,$(DONT_USE),5_5_vt.odb,5_5,)

final: eco_vt
	$(call run_stage,final,,eco_vt,do-finish do-gds,$(DONT_USE),6_final.gds,6_,)

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

.PHONY: ci ci-place signoff

# Grid reach of the floorplan, then constraints, macros and supply pins of
# the globally placed design
ci-place: global_place
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/check_grid.tcl RUN_LOG_NAME_STEM=2_9_check_grid run
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place run

ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) check-fourstate
	$(MAKE) ci-place
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb SYNTH_ODB=$(RESULTS)/1_synth.odb \
	    MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
	$(MAKE) floorplan-selftest
	$(MAKE) scan-shift scan-selftest
	$(MAKE) crossing-src
	signoff run signoff/bfc_slice_crossing.toml --only lock,design,bench,coverage,mutants,faults
	RTL_DIR=build/crossing/src/rtl WORK_DIR=build/crossing/checks/fourstate scripts/fourstate.sh

# The floorplan check must fail on a database broken on purpose.
.PHONY: floorplan-selftest
floorplan-selftest:
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(WORK)/floorplan_bad.odb \
	    openroad -exit -no_init -threads 4 tests/cases/floorplan_bad.tcl
	if PLACED_ODB=$(WORK)/floorplan_bad.odb SYNTH_ODB=$(RESULTS)/1_synth.odb MAX_ROUTING_LAYER=M9 \
	    openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl; then \
	    echo "floorplan-selftest: the check passed a bad database"; exit 1; \
	else \
	    echo "floorplan-selftest: the check failed the bad database, as it must"; \
	fi

# Shift through the nine chains of a stitched database. The shift must fail
# on a copy of the netlist with one SI pin of chain 3 tied low, and on that
# chain alone.
SCAN_ODB    = $(RESULTS)/3_3_place_gp.odb
SCAN_CHAINS = $(RESULTS)/scan_chains.txt

.PHONY: scan-shift scan-selftest
scan-shift: global_place
	scripts/scan_shift.sh $(SCAN_ODB) $(SCAN_CHAINS) $(WORK)/scan_shift

scan-selftest: global_place
	if scripts/scan_shift.sh --break $(SCAN_ODB) $(SCAN_CHAINS) $(WORK)/scan_shift_broken; then \
	    echo "scan-selftest: the shift passed a broken chain"; exit 1; \
	elif ! grep -q '^SCAN SHIFT FAIL: 1 of 9 chains' $(WORK)/scan_shift_broken/shift.log || \
	     ! grep -q '^chain 3 .* wrong, first' $(WORK)/scan_shift_broken/shift.log; then \
	    echo "scan-selftest: the shift failed, but not on chain 3 alone"; exit 1; \
	else \
	    echo "scan-selftest: the shift failed the broken chain, as it must"; \
	fi

# The clock check reads the parasitics that the sign-off run extracted.
SIGNOFF_SPEF = build/signoff/bfc_slice/parasitics

# Every step runs, whatever the one before it gave; the target fails at the
# end, naming each step that failed. The sign-off run writes its figures to
# runs/signoff.csv (--record).
SIGNOFF_STEPS = \
	"$(MAKE) views" \
	"signoff run $(CONFIG) --record" \
	"$(MAKE) check-abstract views-selftest" \
	"$(MAKE) -k checks checks-selftest CLOCK_SPEF_SS=$(SIGNOFF_SPEF)/SS.spef CLOCK_SPEF_FF=$(SIGNOFF_SPEF)/FF.spef" \
	"$(MAKE) scan-shift SCAN_ODB=$(RESULTS)/6_final.odb" \
	"PLACED_ODB=$(RESULTS)/6_final.odb SYNTH_ODB=$(RESULTS)/1_synth.odb MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl"

signoff: final
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    eval "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "signoff: these steps failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

include flow/checks.mk
include flow/views.mk
include flow/eco.mk

# Weight-select slack per bank of a stage's database (make report-weight-select STAGE=3_place)
.PHONY: report-weight-select
report-weight-select:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' STAGE_ODB=$(RESULTS)/$(STAGE).odb RUN_SCRIPT=scripts/report_weight_select.tcl \
	    RUN_LOG_NAME_STEM=weight_select_$(STAGE) run

# Assumed bump feed points for static IR, from the power grid of the floorplan
.PHONY: power-sources
power-sources:
	ODB=$(RESULTS)/2_floorplan.odb OUT=signoff/bfc_slice.power.toml \
	    openroad -exit -no_init scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Layout pictures for the run records
# ----------------------------------------------------------------------------

# make picture STAGE=4_cts writes build/flow/pictures/4_cts.png with the
# placed cells, the macros, the clock buffers and gates and, once routed,
# the clock wires.
STAGE ?= 6_final
.PHONY: picture
picture:
	mkdir -p $(WORK)/pictures
	ODB=$(RESULTS)/$(STAGE).odb PNG=$(WORK)/pictures/$(STAGE).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl
	test -s $(WORK)/pictures/$(STAGE).png
