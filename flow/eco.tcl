# ============================================================================
# eco.tcl  Timing and slew repair on the routed database
# ============================================================================

# The repair after global routing works on estimates, and the routed slice
# then missed setup, hold and slew at sign-off. This stage repairs on
# parasitics extracted from the routed wires and routes again, in two
# rounds. The first reads the filled route (5_3_fillcell.odb) and writes
# 5_4_eco.odb, the second reads that and writes 5_4_eco2.odb, each with the
# SPEF of its extractions; eco_vt.tcl reads the last. Each round can run
# again on the same input.

# The stage runs in rounds (ECO_ROUND, set by the Makefile): the first reads
# the filled route, each later one the database of the round before.
set round $::env(ECO_ROUND)
set eco_in  [expr {$round == 1 ? "5_3_fillcell.odb" : ($round == 2 ? "5_4_eco.odb" : "5_4_eco[expr {$round - 1}].odb")}]
set eco_out [expr {$round == 1 ? "5_4_eco" : "5_4_eco$round"}]
puts "eco: round $round reads $eco_in and writes $eco_out.odb"

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_in 5_route.sdc
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and figures
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, which sign-off also applies
# at every corner. read_spef without -corner annotates only the first one.
proc extract {tag} {
    set spef $::env(RESULTS_DIR)/${::eco_out}_$tag.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc figures {tag} {
    puts [format "eco: %-6s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %d slew and %d capacitance misses" \
        $tag [worst_slack -max] [total_negative_slack -max] \
        [worst_slack -min] [total_negative_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

extract before
figures before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 10

# Nets that repair_design left over the slew limit get a buffer on their
# routed wire (slew_split.tcl). Timing repair is kept off the new buffers,
# whose nets carry no parasitics until they are routed.
source $::env(SLEW_SPLIT_TCL)
foreach name $::slew_split_buffers {
    set_dont_touch [get_cells $name]
}

# Hold buffers on paths that miss setup are taken out, and hold repair
# below puts back what the routed clock needs. On the 1.0 tree, whose clock
# nets were split across the input bank columns in these rounds, the sample
# port's path into u_ibuf.antenna[2] carried 16 hold buffers and missed
# setup by 183 ps once its register was clocked early.
# OpenSTA gives instances and library cells no is_sequential property here.
proc is_register {ref} {
    foreach pattern {DFF* SDF* DHL* DLL* ICG* ASYNC* fake*} {
        if {[string match $pattern $ref]} { return 1 }
    }
    return 0
}

proc hold_buffers_on_setup_misses {} {
    set names [dict create]
    foreach pe [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 4 -slack_max 0] {
        foreach pin [lrange [[$pe path] pins] 1 end] {
            set pname [get_full_name $pin]
            # A port ends the walk, and so does the launching register.
            if {[string first / $pname] < 0} break
            set inst [get_cells -of_objects $pin]
            if {[is_register [get_property $inst ref_name]]} break
            set iname [get_full_name $inst]
            if {[string match hold* $iname]} { dict set names $iname 1 }
        }
    }
    return [dict keys $names]
}
# remove_buffers stopped with GRT-0703 inside the incremental global route,
# so each buffer is taken out in the database: its loads move to its input
# net, and the buffer and its output net are deleted. A buffer that drives
# a port is kept.
proc remove_hold_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { return 0 }
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]] > 0} { return 0 }
    foreach it [$out getITerms] {
        if {[$it getInst] eq $inst} continue
        $it disconnect
        $it connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    return 1
}
set holds [hold_buffers_on_setup_misses]
set removed 0
foreach name $holds {
    incr removed [remove_hold_buffer $name]
}
puts "eco: $removed of [llength $holds] hold buffers on paths that miss setup removed"
figures unbuffered

# Buffer removal inside the round's incremental global route stopped with
# GRT-0703 on the tap tree's first round, as remove_buffers did before.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10
foreach name $::slew_split_buffers {
    unset_dont_touch [get_cells $name]
}
figures repair

# Only new and resized cells move. The others are locked around detailed
# placement, since a first try that let any cell move left a flop's scan pin
# without access (DRT-1231).
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# In a fresh session the router routes every net again over its old wires
# (about 900,000 violations in a first try), and with only the changed
# nets' wires destroyed it stops on untouched nets. Every signal wire is
# therefore destroyed and the nets are routed again from their guides.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $changed new or resized cells, $destroyed nets routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "eco: $violations routing violations left"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# extract_parasitics drops the router's patches (minimum area and the
# like), so the database is written ahead of it. Written after it, the
# first routed ECO left 20,972 M2 minimum-area violations at sign-off.
write_db $::env(RESULTS_DIR)/$eco_out.odb

extract after
figures after
