# ============================================================================
# eco_size.tcl  Repair of an ECO by flavour swaps, with no wire changed
# ============================================================================

# Reads ECO_IN and its parasitics (ECO_SPEF), extracted in a session of its
# own, and swaps cells between the LVT and SLVT flavours of one footprint, as
# the base's Vt stage does: setup first, then hold. No cell moves and no wire
# changes, so the extraction stays valid. Writes ECO_OUT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

proc vt_figures {tag} {
    puts [format "eco_size: %-6s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %d slew and %d capacitance misses" \
        $tag [worst_slack -max] [total_negative_slack -max] \
        [worst_slack -min] [total_negative_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc vt_masters {} {
    set out [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set out [$inst getName] [[$inst getMaster] getName]
    }
    return $out
}

proc vt_footprints {} {
    # Every master must keep its size: a swap that needs new wires or a new
    # place would break the premise of the stage.
    set n 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set m [$inst getMaster]
        if {![dict exists $::vt_before $name]} {
            error "eco_size: new instance $name"
        }
        set old [[ord::get_db] findMaster [dict get $::vt_before $name]]
        if {[$old getWidth] != [$m getWidth] || [$old getHeight] != [$m getHeight]} {
            error "eco_size: $name changed size from [$old getName] to [$m getName]"
        }
        if {[$old getName] ne [$m getName]} { incr n }
    }
    return $n
}

vt_figures before
set ::vt_before [vt_masters]

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# repair_timing -sequence vt_swap stopped with a segmentation fault on this
# database (SPEF parasitics, OpenROAD 26Q2), so the swap is done here: every
# LVT cell of the data path of each endpoint below the margin goes to its
# SLVT twin, as does the register that captures it, and the timing is
# updated between passes.
proc vt_twin {ref from to} {
    if {![string match *_ASAP7_75t_$from $ref]} { return "" }
    set twin [regsub "_${from}\$" $ref _$to]
    return [lindex [get_lib_cells */$twin] 0]
}

# OpenSTA gives instances and library cells no is_sequential property here.
proc is_register {ref} {
    foreach pattern {DFF* SDF* DHL* DLL* ICG* ASYNC* fake*} {
        if {[string match $pattern $ref]} { return 1 }
    }
    return 0
}

# The data-path cells of a path end, from the endpoint back to the
# launching register or port; clock cells lie beyond them and are not seen.
proc vt_data_cells {pe} {
    set out {}
    foreach pin [lrange [[$pe path] pins] 1 end] {
        if {[string first / [get_full_name $pin]] < 0} break
        set inst [get_cells -of_objects $pin]
        if {[is_register [get_property $inst ref_name]]} break
        lappend out $inst
    }
    return $out
}

# The path ends go stale once a cell is replaced (OpenSTA stopped on an
# assertion when they were read after a swap), so each pass collects its
# cells first and swaps them afterwards.
proc vt_setup_pass {} {
    set cells [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(VT_SETUP_MARGIN)]
    set count [llength $ends]
    foreach pe $ends {
        foreach inst [vt_data_cells $pe] {
            set lib [vt_twin [get_property $inst ref_name] L SL]
            if {$lib ne ""} { dict set cells [get_full_name $inst] $lib }
        }
        # The capturing register too, whose setup time falls with the swap.
        # Its clock pin stays where it is, so the tree keeps its wires.
        set end [get_cells -quiet -of_objects [$pe pin]]
        if {$end ne "" && [is_register [get_property $end ref_name]]} {
            set lib [vt_twin [get_property $end ref_name] L SL]
            if {$lib ne ""} { dict set cells [get_full_name $end] $lib }
        }
    }
    unset ends
    dict for {name lib} $cells {
        replace_cell [get_cells $name] $lib
    }
    return [list $count [dict size $cells]]
}

for {set pass 1} {$pass <= 8} {incr pass} {
    lassign [vt_setup_pass] ends swaps
    puts "eco_size: setup pass $pass, $ends endpoints below the margin, $swaps cells from LVT to SLVT"
    if {$swaps == 0} break
}
vt_figures setup

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# On each hold path below the hold margin, an SLVT cell of the data path
# whose worst setup slack is above VT_HOLD_SETUP_ROOM goes to its LVT twin.
# The margin covers the difference between the flow's extraction and
# sign-off's at the fast corner: on the second closure run's database the
# flow read +3.7 ps of hold where sign-off read -24.0 ps after the setup
# swaps. Launch and capture registers and clock cells are left alone.
proc vt_hold_pass {} {
    set cells [dict create]
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(VT_HOLD_MARGIN)]
    foreach pe $ends {
        foreach inst [vt_data_cells $pe] {
            set lib [vt_twin [get_property $inst ref_name] SL L]
            if {$lib ne ""} { dict set cells [get_full_name $inst] $lib }
        }
    }
    unset ends
    set swaps 0
    dict for {name lib} $cells {
        set inst [get_cells $name]
        set setup Inf
        foreach p [get_pins -of_objects $inst -filter "direction==output"] {
            set s [get_property $p slack_max]
            if {$s ne "" && $s ne "INF" && $s < $setup} { set setup $s }
        }
        if {$setup eq "Inf" || $setup < $::env(VT_HOLD_SETUP_ROOM)} continue
        replace_cell $inst $lib
        incr swaps
    }
    return $swaps
}

for {set pass 1} {$pass <= 4} {incr pass} {
    set swaps [vt_hold_pass]
    puts "eco_size: hold pass $pass, $swaps cells from SLVT to LVT"
    if {$swaps == 0} break
}
vt_figures hold

set changed [vt_footprints]
puts "eco_size: $changed cells changed flavour, none changed size"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
