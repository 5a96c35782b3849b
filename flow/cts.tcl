# ============================================================================
# cts.tcl  Timing repair once the clock tree is built
# ============================================================================

# Port delays count from the tree's mean register arrival, which exists only
# now. The constraints are read again before any repair for that reason.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# The macro clock pins join the tree here, and the reference pins of the port
# budgets are chosen again with them in place.
source flow/macro_clock.tcl
source $::env(FUNC_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
