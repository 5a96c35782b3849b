# ============================================================================
# tap_slack.tcl  Worst setup slack captured and launched by the registers of each tap
# ============================================================================

# Run through the ORFS Makefile's generic target, from the project folder,
# with a WORK_HOME whose results folder holds 5_1_grt.odb and 5_1_grt.sdc:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=DIR \
#        FUNC_SDC=constraints/bfc_slice.func.sdc \
#        RUN_SCRIPT=flow/trials/tap_slack.tcl RUN_LOG_NAME_STEM=tap_slack run
#
# Timing is on the global routes' estimates at the flow's corners, with
# scan_en held at 0 as sign-off's func mode holds it. For each tap buffer
# (clkbuf_tap_*, delay buffers left out) the registers below it, through
# clock buffers and gates, are collected; the line gives the worst setup
# slack at their D pins (paths they capture) and at their outputs (paths
# they launch). A tap whose capture slack is far below its launch slack
# gains from a later clock (useful skew), and the reverse. The script only
# reads the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]

proc regs_below {net} {
    set out {}
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set inst [$it getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master] || [string match ASYNC* $master]} {
            lappend out [$inst getName]
            continue
        }
        foreach o [$inst getITerms] {
            if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
                lappend out {*}[regs_below [$o getNet]]
            }
        }
    }
    return $out
}

set taps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_tap_* $name] || [string match *_delay_* $name]} continue
    set net ""
    foreach o [$inst getITerms] {
        if {[$o isOutputSignal]} { set net [$o getNet] }
    }
    set regs [regs_below $net]
    if {[llength $regs] == 0} continue
    set capture 1e9
    set launch 1e9
    foreach r $regs {
        set cell [get_cells $r]
        foreach p [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $p lib_pin_name] ne "D"} continue
            set s [get_property $p slack_max]
            if {$s ne "INF" && $s < $capture} { set capture $s }
        }
        foreach p [get_pins -of_objects $cell -filter "direction==output"] {
            set s [get_property $p slack_max]
            if {$s ne "INF" && $s < $launch} { set launch $s }
        }
    }
    puts [format "tap_slack: %-36s %4d registers, worst capture (D) %7.1f ps, worst launch (Q) %7.1f ps" \
        $name [llength $regs] $capture $launch]
    incr taps
}
if {$taps == 0} {
    error "tap_slack: no tap buffer with registers found"
}
