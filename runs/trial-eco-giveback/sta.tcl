# ============================================================================
# sta.tcl  Setup and hold of one database on each of several SPEF files
# ============================================================================
#
# Run through the ORFS Makefile's generic target from the project folder,
# with IN_ODB in WORK_HOME's results folder beside 5_route.sdc:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=DIR \
#        FUNC_SDC=constraints/bfc_slice.func.sdc IN_ODB=5_4_eco.odb \
#        SPEFS="A.spef B.spef" RUN_SCRIPT=runs/trial-eco-giveback/sta.tcl \
#        RUN_LOG_NAME_STEM=sta run
#
# Timing as the ECO rounds' own figures time it: the flow's corners, each
# SPEF read for every corner, scan_en free. Used for
# runs/trial-eco-giveback.rst.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IN_ODB) 5_route.sdc
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach spef $::env(SPEFS) {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts [format "sta: %-26s setup WNS %7.1f ps TNS %8.1f ps, hold WNS %6.1f ps" \
    [file tail $spef] [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
