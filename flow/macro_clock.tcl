# ============================================================================
# macro_clock.tcl  Buffered trunk to the macro clock pins
# ============================================================================

# The macro pins get a trunk of their own from the clock root. The upper
# column banks' pins stand at the gap between the bank rows and hang on a
# north trunk through that gap; the lower banks' pins stand at the south
# edge and hang on a south trunk from the root buffer. The other macros
# hang on branches of about the same depth, so that every macro pin leads
# the registers by about its internal latency at both corners. The far pins
# are over 200 um from the clock pin, so the trunk's repeaters are SLVT.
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

# Die position in um of a macro's clock pin
proc macro_pin_xy {prefix pin} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} continue
        set box [[$inst findITerm $pin] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    error "macro_clock.tcl: no macro $prefix"
}

# A leg from a trunk node through the given points to a last repeater just
# off the bank's first clock pin, moved by dx and dy into the row area, that
# drives all the named pins.
proc macro_leg {name from points prefix dx dy {pins clk}} {
    lassign [macro_pin_xy $prefix [lindex $pins 0]] x y
    set net [macro_chain $name $from [concat $points [list [expr {$x + $dx}] [expr {$y + $dy}]]]]
    macro_pin $prefix $pins $net
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# The upper column banks are turned over, so their clock pins stand at the
# gap between the bank rows, where the north trunk runs west and east at
# y 98. The lower banks' pins stand at the south edge and hang on a south
# trunk that turns back from the first repeater of the register trunk: fed
# straight from the root buffer, a trial tree clocked them about 100 ps
# before the upper banks. Each bank has a last repeater of its own beside
# its pin.

set centre [macro_chain centre $::clock_trunk_net {148 74 146 98}]
set west   [macro_chain west   $centre {106 98}]
set east   [macro_chain east   $centre {205 98}]

set south_west [macro_chain s_west $::clock_trunk_net {140 25 130 4 110 4 90 4}]
set south_east [macro_chain s_east $::clock_trunk_net {168 25 180 4 196 4 210 4}]

# ----------------------------------------------------------------------------
# Column banks
# ----------------------------------------------------------------------------

set west_column [macro_chain west_column $west {41 98}]
set east_column [macro_chain east_column $east {267 98}]
macro_leg north_west       $west_column {}      {u_wstore.g_bank[1]}  6.0 -3.0
macro_leg north_west_inner $west        {85 98} {u_wstore.g_bank[3]}  3.5 -3.0
macro_leg north_east       $east_column {}      {u_wstore.g_bank[7]} -4.0 -3.0
macro_leg north_east_inner $east        {223 98} {u_wstore.g_bank[5]} -3.5 -3.0
macro_leg south_west       $south_west  {}      {u_wstore.g_bank[0]}  6.0  3.0
macro_leg south_west_inner $south_west  {86 8}  {u_wstore.g_bank[2]}  3.5  3.0
macro_leg south_east       $south_east  {}      {u_wstore.g_bank[6]} -4.0  3.0
macro_leg south_east_inner $south_east  {222 8}  {u_wstore.g_bank[4]} -3.5  3.0

# ----------------------------------------------------------------------------
# Bank 8, input and compressor banks
# ----------------------------------------------------------------------------

# Bank 8's pin is a few um from the clk pin, so its leg repeaters stand in
# the strip west of the bank and give it the column banks' depth (with one
# fewer, a trial tree clocked it 30 ps before the next bank).
macro_leg south $::clock_trunk_net {155 44 155 36 155 28 155 20 155 12 155 6} {u_wstore.g_bank[8]} -3.0 3.0

# The input banks' pins face east into the channels beside them, and the
# compressor banks' pins face west.
set input_low  [macro_chain input_low  $west {111 78}]
set input_high [macro_chain input_high $west {111 128}]
foreach {bank node} [list 0 $input_low 1 $input_low 4 $input_low 5 $input_low \
                          2 $input_high 3 $input_high 6 $input_high 7 $input_high] {
    macro_leg input_$bank $node {} "u_ibuf.g_bank\[$bank\]" 2.0 0.0 {rclk wclk}
}

set compressor [macro_chain compressor $east {195 110 195 122}]
macro_leg compressor_0 $compressor {} {u_comp.g_bank[0]} -2.0 0.0
macro_leg compressor_1 $compressor {} {u_comp.g_bank[1]} -2.0 0.0

# Every macro clock pin must be on the trunk now
foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    if {[$iterm getNet] eq "NULL"} {
        error "macro_clock.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
}

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# Routed without a rule, the north trunk took about 110 ps more than its
# estimate, one net reading 219 ps of slew at SS. The trunk nets get double
# spacing, and so do the core and branch nets of the tap tree. Every
# routing layer of the kit is RECTONLY, and double-width
# trunk wires left 78 such violations that detailed routing could not clear
# in 12 iterations, while its memory grew to 46 GB.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {*2}
}
foreach net [$block getNets] {
    if {[string match clknet_macro_* [$net getName]] || [string match clkbuf_branch_*_net [$net getName]]
        || [$net getName] in {clkbuf_root_net clkbuf_trunk_net clkbuf_core_net}} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

global_connect
detailed_placement
estimate_parasitics -placement
