# ============================================================================
# check_grid.tcl  Power grid reach of the floorplan
# ============================================================================

# The floorplan holds the grid and the fixed macros and taps, whose supply
# pins must all reach it. The netlist's cells are not placed yet, so the
# check leaves out every instance that is not fixed.

set floorplan $::env(RESULTS_DIR)/2_floorplan.odb
read_db $floorplan

set failed {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt} message]} {
        lappend failed $net
    }
}
if {[llength $failed]} {
    error "check_grid: [join $failed {, }] not connected in $floorplan, see $::env(REPORTS_DIR)/2_grid_*.rpt"
}
puts "check_grid: VDD and VSS reach every pin in $floorplan"
