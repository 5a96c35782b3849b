# ============================================================================
# macro_clock.tcl  Buffered trunk to the macro clock pins
# ============================================================================

# The macro pins get a trunk of their own from the clock root. Column banks
# sit at the die corners, so their pins are reached by an H with its
# vertical legs in the channels between the bank columns, which gives the
# near and far pins of a column the same depth. The other macros hang on
# branches of about the same depth, so that every macro pin leads the
# registers by about its internal latency at both corners.
# The far pins are about 310 um from the clock pin, beyond what LVT
# repeaters reach inside the budget, so the trunk's few repeaters are SLVT.
set ::macro_repeater BUFx24_ASAP7_75t_SL

proc macro_buffer {name from x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::macro_repeater]
    set inst [odb::dbInst_create $block $master clkbuf_macro_$name]
    set net  [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $from]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return [$net getName]
}

# A chain of repeaters through the given points, returning the last net
proc macro_chain {name from points} {
    set net $from
    set index 0
    foreach {x y} $points {
        set net [macro_buffer ${name}_$index $net $x $y]
        incr index
    }
    return $net
}

# Connects the named pins of every macro whose name starts with prefix
proc macro_pin {prefix pins net} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} continue
        foreach pin $pins {
            [$inst findITerm $pin] connect [$block findNet $net]
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set centre [macro_chain centre $::clock_trunk_net {146 98}]
set west   [macro_chain west   $centre {106 98}]
set east   [macro_chain east   $centre {205 98}]

# ----------------------------------------------------------------------------
# Column banks
# ----------------------------------------------------------------------------

# The outer banks hang on legs in the channels beside them, and the inner
# banks on legs just outside their pin edges, so no bank pin is driven back
# across a macro.
set west_column [macro_chain west_column $west {41 98}]
set east_column [macro_chain east_column $east {267 98}]
macro_pin {u_wstore.g_bank[1]} clk [macro_chain north_west $west_column {41 145 41 188}]
macro_pin {u_wstore.g_bank[0]} clk [macro_chain south_west $west_column {41 51 41 5}]
macro_pin {u_wstore.g_bank[7]} clk [macro_chain north_east $east_column {267 145 267 188}]
macro_pin {u_wstore.g_bank[6]} clk [macro_chain south_east $east_column {267 51 267 5}]
macro_pin {u_wstore.g_bank[3]} clk [macro_chain north_west_inner $west {85 145 85 188}]
macro_pin {u_wstore.g_bank[2]} clk [macro_chain south_west_inner $west {85 51 85 5}]
macro_pin {u_wstore.g_bank[5]} clk [macro_chain north_east_inner $east {220 145 220 188}]
macro_pin {u_wstore.g_bank[4]} clk [macro_chain south_east_inner $east {220 51 220 5}]

# ----------------------------------------------------------------------------
# Bank 8, input and compressor banks
# ----------------------------------------------------------------------------

# Bank 8 sits beside the clock pin and is fed from the east leg, at the
# depth of the column banks.
set south [macro_chain south $east {195 55 160 8}]
macro_pin {u_wstore.g_bank[8]} clk $south

set input_low  [macro_chain input_low  $west {111 78}]
set input_high [macro_chain input_high $west {111 145}]
foreach {bank node x y} [list 0 $input_low 106 61 1 $input_low 106 94 4 $input_low 128 61 5 $input_low 128 94 \
                              2 $input_high 106 128 3 $input_high 106 162 6 $input_high 128 128 7 $input_high 128 162] {
    macro_pin "u_ibuf.g_bank\[$bank\]" {rclk wclk} [macro_chain input_$bank $node [list $x $y]]
}

set compressor [macro_chain compressor $east {201 125}]
macro_pin {u_comp.g_bank[0]} clk [macro_chain compressor_0 $compressor {201 149}]
macro_pin {u_comp.g_bank[1]} clk [macro_chain compressor_1 $compressor {201 188}]

# Every macro clock pin must be on the trunk now
foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    if {[$iterm getNet] eq "NULL"} {
        error "macro_clock.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
}

global_connect
detailed_placement
estimate_parasitics -placement
