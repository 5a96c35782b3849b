# Trial clock tree on the placed database: clock.tcl, tree builder,
# macro_clock.tcl, no timing repair. Writes $env(OUT_ODB).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(CLOCK_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(MACRO_CLOCK_TCL)
write_db $::env(OUT_ODB)
