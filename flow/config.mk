# ============================================================================
# config.mk  ORFS settings of the beam-combining slice
# ============================================================================

# Paths count from the repository root, where the Makefile runs ORFS. Each
# stage is rebuilt when this file changes above its own section.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM     = asap7
export DESIGN_NAME  = bfc_slice
export FLOW_VARIANT = base

export VERILOG_FILES       = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/bfc_slice.func.sdc
export FUNC_SDC            = constraints/bfc_slice.func.sdc

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the base and gives the flops and clock buffers. SLVT is barred in
# synthesis by the Makefile and left to repair. RVT is loaded only for the
# port drivers that the constraints name, and is barred everywhere.
export ASAP7_USE_VT = LVT SLVT RVT

MACROS = fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The fakeregfile ships no layout.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock full-adder map and ABC pass inside synth give slow arithmetic at
# this clock, so adders go to ABC as plain logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Repair runs from the floorplan on.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT   = 100

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Until the outline is frozen, floorplan.tcl sets it again from the netlist
# with the die 1.6 times as wide as tall. ORFS needs a first outline, and
# these three give one of about the same size.
export CORE_UTILIZATION  = 56
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN       = 1.08

# The pins are placed once the macros stand, because their free stretches
# of each edge depend on the macros.
export MACRO_PLACEMENT_TCL  = flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export PDN_TCL              = flow/pdn.tcl

# Flops become scan flops at the floorplan. The outline still counts the
# synthesized plain flops.
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl

# Signals stay below the chip grid's M8 and M9.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.70

# The chains are stitched in placement order once the cells stand.
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, so timing repair waits until the
# constraints are read again in the hook.
export PRE_CTS_TCL            = flow/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = flow/final.tcl

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# Signal nets with a load pin over this slew, in ps, after repair_design in
# each ECO round get a buffer half way along their routed wire
# (slew_split.tcl). 260 ps leaves the 20% margin of repair_design under the
# 320 ps limit.
export SLEW_SPLIT_TCL   = flow/slew_split.tcl
export SLEW_SPLIT_LIMIT = 260

# Threshold-voltage swaps on the routed database (eco_vt.tcl), in ps: the
# setup and hold margins, and the setup slack that a cell must keep to go
# back from SLVT to LVT for hold.
export VT_SETUP_MARGIN    = 10
export VT_HOLD_MARGIN     = 20
export VT_HOLD_SETUP_ROOM = 30
