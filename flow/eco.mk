# ============================================================================
# eco.mk  Functional ECO on the routed database of the base
# ============================================================================

# Included by the Makefile, from the repository root. ECO 1 (change 1) is
# patched into the slice that rtl/ and the flow above build (6_final.odb of
# the base variant). ECO 2 (the reset mend of the crossings) is patched into
# the final database of ECO 1. Each ECO's sources are the repository's with
# its patches applied, in a copy under build/NAME/src; it runs as stages of
# its own flow variant, each saving its database, and each runs again only
# when the content of its inputs changed.
#
# The variables below describe ECO 1. The crossing-* targets run the same
# targets again with the values of CROSSING_VARS on make's command line.

ECO_NAME         = eco
ECO_DIR          = eco
ECO_PATCHES      = eco/prb_count.patch
ECO_CONFIG       = signoff/bfc_slice_eco.toml
ECO_SIGNOFF_NAME = bfc_slice-eco
ECO_BASE_VARIANT = base
ECO_BASE_RTL     = $(RTL)
ECO_BASE_STAMP   = $(STAMPS)/final.sum
ECO_BASE_TARGET  = final

ECO_SRC          = build/$(ECO_NAME)/src
ECO_RESULTS      = $(WORK)/results/asap7/bfc_slice/$(ECO_NAME)
ECO_LOGS         = $(WORK)/logs/asap7/bfc_slice/$(ECO_NAME)
ECO_REPORTS      = $(WORK)/reports/asap7/bfc_slice/$(ECO_NAME)
ECO_BASE_RESULTS = $(WORK)/results/asap7/bfc_slice/$(ECO_BASE_VARIANT)
ECO_ORFS         = $(ORFS) FLOW_VARIANT=$(ECO_NAME) DONT_USE_CELLS='$(DONT_USE)'

CROSSING_VARS = ECO_NAME=crossing ECO_DIR=eco/crossing ECO_PATCHES='eco/prb_count.patch eco/crossing.patch' \
            ECO_CONFIG=signoff/bfc_slice_crossing.toml ECO_SIGNOFF_NAME=bfc_slice-crossing ECO_BASE_VARIANT=eco \
            ECO_BASE_RTL='$$(sort $$(wildcard build/eco/src/rtl/*.sv))' ECO_BASE_STAMP='$$(STAMPS)/eco_final.sum' \
            ECO_BASE_TARGET=

.PHONY: eco-src eco-synth eco-patch eco-route eco-repair eco-final eco-signoff eco-except

# ----------------------------------------------------------------------------
# Changed sources
# ----------------------------------------------------------------------------

# The copy is made afresh each time, so that a patch never applies twice.
# The model then writes the bench's cases for the changed design.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests
	cp -r rtl model tb $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC).new && python3 model/gen_cases.py > gen_cases.log
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	    rm -rf $(ECO_SRC).new; echo "eco-src: sources unchanged"; \
	else \
	    rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); echo "eco-src: sources written to $(ECO_SRC)"; \
	fi

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

# As run_stage, for the eco variant. The stamp hashes the listed inputs and
# the stamp of the stage before.
#   $(1) stage  $(2) input files  $(3) stage before  $(4) command  $(5) result
define eco_stage
	@mkdir -p $(STAMPS) $(HISTORY) $(ECO_RESULTS) $(ECO_LOGS)
	@sum=$$( { echo '$(2)'; cat $(2); cat $(STAMPS)/$(3).sum 2>/dev/null; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO_RESULTS)/$(5) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1).sum 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(ECO_RESULTS)/$(5) kept"; \
	else \
	    rm -f $(STAMPS)/$(1).sum; \
	    run=$(HISTORY)/$$(date -u +%Y%m%dT%H%M%S)-$(1); \
	    start=$$(date +%s); \
	    { $(4); }; status=$$?; \
	    mkdir -p $$run && cp $(ECO_LOGS)/* $$run/ 2>/dev/null; \
	    echo "$(1): $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ] || { echo "$(1): failed, logs in $$run"; exit 1; }; \
	    echo $$sum > $(STAMPS)/$(1).sum; \
	fi
endef

ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# Synthesis of the changed RTL, with the base's settings. Its netlist is the
# equivalence reference of the ECO.
eco-synth: eco-src
	$(call eco_stage,$(ECO_NAME)_synth,$(ECO_RTL) $(FUNC_SDC) $(SETTINGS),,$(ECO_ORFS) VERILOG_FILES='$(ECO_RTL)' DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth do-yosys-canonicalize do-yosys do-1_synth,1_2_yosys.v)

# Flattened word-level RTL, on which eco_cones.py finds the changed registers
#   $(1) RTL files  $(2) JSON written
ECO_CELLS_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
define eco_rtl_json
yosys -q -p "read_liberty -lib $(ECO_CELLS_LIB); read_verilog -sv -lib $(wildcard models/*.sv); \
    read_slang $(1) --top bfc_slice; hierarchy -top bfc_slice; proc; flatten; memory_map; opt_clean; write_json $(2)"
endef

# The cones of the changed registers, copied into the base's final database.
# eco_cones.py reads the base's final netlist, whose nets the cones may reuse.
eco-patch: eco-synth $(ECO_BASE_TARGET)
	$(call eco_stage,$(ECO_NAME)_patch,flow/eco_cones.py flow/eco_slack.tcl flow/eco_patch.tcl $(ECO_BASE_RTL) $(ECO_BASE_STAMP),$(ECO_NAME)_synth,\
	    mkdir -p $(ECO_REPORTS) && \
	    $(call eco_rtl_json,$(ECO_BASE_RTL),$(ECO_RESULTS)/base_rtl.json) && \
	    $(call eco_rtl_json,$(ECO_RTL),$(ECO_RESULTS)/eco_rtl.json) && \
	    cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_base.odb && cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_base.sdc && \
	    $(ORFS) FLOW_VARIANT=$(ECO_BASE_VARIANT) DONT_USE_CELLS='$(DONT_USE)' FUNC_SDC=$(FUNC_SDC) ECO_SLACK_MARGIN=40 \
	        ECO_CRITICAL=$(ECO_RESULTS)/base_critical.txt RUN_SCRIPT=flow/eco_slack.tcl RUN_LOG_NAME_STEM=eco_slack run \
	        > $(ECO_LOGS)/7_0_slack.log 2>&1 && \
	    ECO_PREFIX=$(ECO_NAME) python3 flow/eco_cones.py $(ECO_RESULTS)/base_rtl.json $(ECO_RESULTS)/eco_rtl.json $(ECO_BASE_RESULTS)/6_final.v \
	        $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/base_critical.txt $(ECO_RESULTS)/eco_cones.tcl $(ECO_REPORTS)/eco_cones.txt && \
	    $(ECO_ORFS) ECO_PREFIX=$(ECO_NAME) ECO_CONES=$(ECO_RESULTS)/eco_cones.tcl ECO_BASE_CHAINS=$(ECO_BASE_RESULTS)/scan_chains.txt \
	        RUN_SCRIPT=flow/eco_patch.tcl RUN_LOG_NAME_STEM=7_1_patch run,7_1_patch.odb)

# Only the nets whose pins changed are routed, in a scratch design
# where every other net is held as special wiring, and their wires are then
# copied into the patched database. A session that finds held nets in the
# way or too close to new cells adds a pin of each to 7_2_access.txt and
# fails, and the pair runs again with those nets routed too.
ECO_ROUTE_TRIES = 4
ECO_ROUTE_ARGS  = ECO_IN=7_1_patch ECO_OUT=7_2_route ECO_NETS=$(ECO_RESULTS)/7_1_patch_nets.txt \
                  ECO_ACCESS=$(ECO_RESULTS)/7_2_access.txt
eco-route: eco-patch
	$(call eco_stage,$(ECO_NAME)_route,flow/eco_route_scratch.tcl flow/eco_route.tcl,$(ECO_NAME)_patch,\
	    : > $(ECO_RESULTS)/7_2_access.txt; routed=0; \
	    for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
	        pins=$$(wc -l < $(ECO_RESULTS)/7_2_access.txt); \
	        if $(ECO_ORFS) $(ECO_ROUTE_ARGS) RUN_SCRIPT=flow/eco_route_scratch.tcl RUN_LOG_NAME_STEM=7_2_scratch_$$try run && \
	           $(ECO_ORFS) $(ECO_ROUTE_ARGS) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=7_2_route_$$try run; then \
	            routed=1; break; \
	        fi; \
	        added=$$(( $$(wc -l < $(ECO_RESULTS)/7_2_access.txt) - pins )); \
	        [ $$added -gt 0 ] || { echo "eco-route: try $$try failed with no net added"; break; }; \
	        echo "eco-route: try $$try added $$added nets to route"; \
	    done; \
	    [ $$routed -eq 1 ],7_2_route.odb)

# Repair on parasitics extracted in a session of their own, by flavour swaps
eco-repair: eco-route
	$(call eco_stage,$(ECO_NAME)_repair,flow/eco_size.tcl scripts/views/extract.tcl,$(ECO_NAME)_route,\
	    ODB=$(ECO_RESULTS)/7_2_route.odb OUT=$(ECO_RESULTS)/7_2_route.spef \
	        openroad -exit -no_init -threads 8 scripts/views/extract.tcl > $(ECO_LOGS)/7_3_extract.log 2>&1 && \
	    $(ECO_ORFS) ECO_IN=7_2_route ECO_OUT=7_3_size ECO_SPEF=$(ECO_RESULTS)/7_2_route.spef \
	        RUN_SCRIPT=flow/eco_size.tcl RUN_LOG_NAME_STEM=7_3_size run,7_3_size.odb)

# The final stage and GDS of the base's flow, on the repaired database
eco-final: eco-repair
	$(call eco_stage,$(ECO_NAME)_final,$(SETTINGS),$(ECO_NAME)_repair,\
	    cp $(ECO_RESULTS)/7_3_size.odb $(ECO_RESULTS)/5_route.odb && cp $(ECO_RESULTS)/7_3_size.sdc $(ECO_RESULTS)/5_route.sdc && \
	    $(ECO_ORFS) do-finish do-gds,6_final.gds)

# ----------------------------------------------------------------------------
# Views and sign-off of the ECO
# ----------------------------------------------------------------------------

ECO_VIEWS   = build/$(ECO_NAME)/views
ECO_CHECKS  = build/$(ECO_NAME)/checks
ECO_SPEF    = build/signoff/$(ECO_SIGNOFF_NAME)/parasitics
ECO_VIEWS_ARGS = VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_RESULTS)/6_final.gds VIEWS_DIR=$(ECO_VIEWS)

.PHONY: eco-views eco-views-update eco-checks eco-picture

eco-views: eco-final
	$(MAKE) views $(ECO_VIEWS_ARGS)

# An ECO's views go to its own views folder; views/ keeps those of the base.
eco-views-update:
	@for file in $(VIEWS_COMMITTED); do \
	    [ -s $(ECO_VIEWS)/$$file ] || { echo "eco-views-update: no $(ECO_VIEWS)/$$file, run make eco-views first"; exit 1; }; \
	done
	mkdir -p $(ECO_DIR)/views
	cp $(addprefix $(ECO_VIEWS)/,$(VIEWS_COMMITTED)) $(ECO_DIR)/views/

# The base's check scripts on the ECO's database and RTL. The self-tests
# spoil databases of the base, since the ECO has no placement of its own.
eco-checks:
	$(MAKE) -k checks checks-selftest RESULTS=$(ECO_RESULTS) CHECK_DIR=$(ECO_CHECKS) \
	    SELFTEST_ODB=$(RESULTS)/3_place.odb SELFTEST_CLOCK_ODB=$(RESULTS)/4_cts.odb \
	    CLOCK_SPEF_SS=$(ECO_SPEF)/SS.spef CLOCK_SPEF_FF=$(ECO_SPEF)/FF.spef RTL_DIR=$(ECO_SRC)/rtl

# As make signoff, for the ECO: every step runs, and the target fails at
# the end, naming each step that failed.
ECO_SIGNOFF_STEPS = \
	"$(MAKE) eco-views" \
	"signoff run $(ECO_CONFIG) --record" \
	"$(MAKE) check-abstract views-selftest VIEWS_DIR=$(ECO_VIEWS)" \
	"$(MAKE) eco-checks" \
	"scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt build/$(ECO_NAME)/scan_shift" \
	"PLACED_ODB=$(ECO_RESULTS)/6_final.odb SYNTH_ODB=$(ECO_RESULTS)/1_synth.odb MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl"

eco-signoff: eco-final
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	    echo "eco-signoff: $$step"; \
	    eval "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "eco-signoff: these steps failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: every step passed"

# Layout picture of the ECO: new cells and rerouted nets highlighted
eco-picture:
	mkdir -p $(WORK)/pictures
	ODB=$(ECO_RESULTS)/6_final.odb NETS=$(ECO_RESULTS)/7_2_route_nets.txt CELLS=$(ECO_RESULTS)/7_1_patch_cells.txt \
	    PNG=$(WORK)/pictures/$(ECO_NAME)_final.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/eco_picture.tcl
	test -s $(WORK)/pictures/$(ECO_NAME)_final.png

# The cells that the patch swept are listed under [frozen] except in the
# ECO's configuration, between its two marker lines, which this target
# writes from the patch stage's list.
eco-except:
	@test -s $(ECO_RESULTS)/7_1_patch_swept.txt || { echo "eco-except: no list of swept cells"; exit 1; }
	awk -v list=$(ECO_RESULTS)/7_1_patch_swept.txt ' \
	    /# swept cells: end/ {skip = 0} \
	    !skip {print} \
	    /# swept cells: begin/ {skip = 1; n = 0; \
	        while ((getline name < list) > 0) if (name != "") printf "%s\"%s\",%s", (n % 8 ? " " : "  "), name, (++n % 8 ? "" : "\n"); \
	        if (n % 8) printf "\n"}' \
	    $(ECO_CONFIG) > $(ECO_CONFIG).new
	mv $(ECO_CONFIG).new $(ECO_CONFIG)
	signoff validate $(ECO_CONFIG)

# ----------------------------------------------------------------------------
# ECO 2, on the final database of ECO 1
# ----------------------------------------------------------------------------

.PHONY: crossing-src crossing-final crossing-views crossing-views-update crossing-signoff crossing-picture crossing-except \
        crossing-proof crossing-proof-selftest

crossing-src:
	$(MAKE) eco-src $(CROSSING_VARS)

crossing-final: eco-final
	$(MAKE) eco-final $(CROSSING_VARS)

crossing-views: crossing-final
	$(MAKE) eco-views $(CROSSING_VARS)

crossing-views-update:
	$(MAKE) eco-views-update $(CROSSING_VARS)

# As eco-signoff, with the crossing proof and its self-test
crossing-signoff: crossing-final
	@failed=""; \
	for step in "$(MAKE) eco-signoff $(CROSSING_VARS)" "$(MAKE) crossing-proof" "$(MAKE) crossing-proof-selftest"; do \
	    echo "crossing-signoff: $$step"; \
	    eval "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "crossing-signoff: these steps failed:$$failed"; exit 1; fi; \
	echo "crossing-signoff: every step passed"

crossing-picture:
	$(MAKE) eco-picture $(CROSSING_VARS)

crossing-except:
	$(MAKE) eco-except $(CROSSING_VARS)

# Formal proof of the configuration and counter crossings of bfc_cdc under
# overlapping resets, on the RTL of ECO 2. The self-test plants three faults
# of the mend, each of which the proof must fail with a counterexample.
CROSSING_PROOF_FAULTS = eco/crossing/faults/ack_reset.patch eco/crossing/faults/ring_reset_ignored.patch \
                        eco/crossing/faults/short_settle.patch

crossing-proof: crossing-src
	FORMAL_DIR=build/crossing/src/tb/formal WORK_DIR=build/crossing/proof scripts/crossing_proof.sh build/crossing/src/rtl

crossing-proof-selftest: crossing-src
	@for fault in $(CROSSING_PROOF_FAULTS); do \
	    name=$$(basename $$fault .patch); folder=build/crossing/proof/$$name; \
	    rm -rf $$folder && mkdir -p $$folder/rtl && cp build/crossing/src/rtl/bfc_cdc.sv build/crossing/src/rtl/bfc_sync.sv $$folder/rtl/ && \
	    patch -s -p5 -d $$folder/rtl < $$fault || { echo "crossing-proof-selftest: $$fault does not apply"; exit 1; }; \
	    if FORMAL_DIR=build/crossing/src/tb/formal WORK_DIR=$$folder/work scripts/crossing_proof.sh --expect-fail $$folder/rtl; then \
	        echo "crossing-proof-selftest: the proof failed $$name, as it must"; \
	    else \
	        echo "crossing-proof-selftest: the proof did not fail $$name"; exit 1; \
	    fi; \
	done
