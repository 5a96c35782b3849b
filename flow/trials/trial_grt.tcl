# Trial global routing of a clock-tree database (flow/trials/trial_tree.sh), with
# the functional constraints loaded so that the router knows the clock nets.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose
write_db $::env(OUT_ODB)
