# ============================================================================
# global_route.tcl  Repair margins after global routing
# ============================================================================

# The first routed slice left 80 pins over the 0.32 ns slew limit and one
# over its capacitance limit at sign-off, where the parasitics are extracted
# and not estimated from the global routes. The repair after global routing
# therefore aims 20% below the slew limits and 10% below the capacitance
# limits. Only this stage's repair reads the margins.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  10
