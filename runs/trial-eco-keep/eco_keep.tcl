# ============================================================================
# eco_keep.tcl  Trial ECO round that keeps the wires of the nets it does not change
# ============================================================================

# A copy of flow/eco.tcl for runs/trial-eco-keep.rst, with three changes:
#
# - The round takes its "before" parasitics from ECO_SPEF, extracted in
#   another session, and extracts only after the database is written.
#   extract_parasitics rewrites every routed wire in memory and drops the
#   router's patches (73,154 RECT entries of 5_4_eco2.odb of the run of
#   83a356b, none left after it; the paths' geometry is kept), so wires
#   that are kept after an extraction in the same session are not the
#   router's wires.
# - Only the wires of nets whose pins changed, or that touch a new, resized
#   or moved cell, are destroyed; every other wire, the clock nets'
#   included, is kept.
# - The clock nets' wire shapes are compared before and after the round.
#
# Run through the ORFS Makefile's generic target from the project folder:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=DIR \
#        DONT_USE_CELLS='...' FUNC_SDC=constraints/bfc_slice.func.sdc \
#        ECO_ROUND=2 ECO_IN=5_4_eco.odb ECO_SPEF=FILE ECO_OUT=5_4_keep \
#        RUN_SCRIPT=runs/trial-eco-keep/eco_keep.tcl RUN_LOG_NAME_STEM=keep run
#
# With ECO_DRY set, the round stops before detailed routing.

set round $::env(ECO_ROUND)
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
puts "eco_keep: round $round reads $eco_in and $::env(ECO_SPEF), writes $eco_out.odb"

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

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
figures before

# Shapes of each clock net's wire, and each net's pins, before the round.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set shapes {}
    set pit [odb::dbWirePathItr]
    $pit begin $wire
    set path [odb::dbWirePath]
    set ps [odb::dbWirePathShape]
    while {[$pit getNextPath $path]} {
        while {[$pit getNextShape $ps]} {
            set s [$ps cget -shape]
            if {[$s isVia]} {
                set via [$s getTechVia]
                set layer [expr {$via eq "NULL" ? [[$s getVia] getName] : [$via getName]}]
            } else {
                set layer [[$s getTechLayer] getName]
            }
            lappend shapes "$layer [$s xMin] [$s yMin] [$s xMax] [$s yMax]"
        }
    }
    return [lsort $shapes]
}
proc net_pins {net} {
    set pins {}
    foreach it [$net getITerms] {
        lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
    }
    foreach bt [$net getBTerms] {
        lappend pins [$bt getName]
    }
    return [lsort $pins]
}
set clock_before [dict create]
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_before [$net getName] [wire_signature $net]
    }
}
puts "eco_keep: [dict size $clock_before] clock nets, [dict size $pins_before] signal nets before the round"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
set where [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set where [$inst getName] "[$inst getLocation] [$inst getOrient]"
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

# Only nets whose pins changed, or that touch a new, resized or moved cell,
# lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [dict get $where $name] eq "[$inst getLocation] [$inst getOrient]"} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net ne "NULL"} { dict set touched [$net getName] 1 }
    }
}
set destroyed 0
set unwired 0
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
    if {[$net getWire] eq "NULL"} {
        # The incremental global route has already taken the wires of the
        # nets that it routed again.
        incr unwired
        continue
    }
    if {[dict exists $touched $name]} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    } else {
        incr kept
    }
}
# Pins that the router named in DRT-1231 (no access point) in an earlier
# try: their nets lose their wires too (KEEP_ACCESS_FILE, one inst/pin name
# a line, as the router prints it).
set access 0
if {[env_var_exists_and_non_empty KEEP_ACCESS_FILE]} {
    set channel [open $::env(KEEP_ACCESS_FILE)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
        set it [$block findITerm $name]
        if {$it eq "NULL"} { error "eco_keep: no pin $name" }
        set net [$it getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
            incr kept -1
            incr access
        }
    }
}
puts "eco_keep: $changed new or resized cells; $unwired nets without a wire, $destroyed more wires destroyed ($access for pins without access), $kept wires kept"

if {[env_var_exists_and_non_empty ECO_DRY]} {
    puts "eco_keep: ECO_DRY set, stopped before detailed routing"
    exit 0
}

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

set moved 0
foreach {name shapes} $clock_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $shapes} {
        incr moved
        if {$moved <= 10} { puts "eco_keep: clock net $name changed its wire" }
    }
}
puts "eco_keep: $moved of [dict size $clock_before] clock nets changed their wires"

extract after
figures after
