# ============================================================================
# macro_clock.tcl  Macro clock pins hung on register tree taps
# ============================================================================

# Each macro clock pin gets a buffer beside it, fed from the clock tree net
# whose estimated arrival at the pin comes nearest the mean register arrival
# less the macro's internal latency. The latencies are the specification's
# estimates: 60 ps for 256x256, 40 ps for 128x64 and 30 ps for 256x32.
set latency_ps {fakeram7_256x256 60 fakeregfile_128x64 40 fakeram7_256x32 30}

# Buffer delay and wire slope at SS, read off the first tree of this block
set buffer_ps      22.0
set wire_ps_per_um 0.12

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

estimate_parasitics -placement
set target_mean [mean_clock_arrival clk slow]

# ----------------------------------------------------------------------------
# Taps: every clock tree buffer output on clk
# ----------------------------------------------------------------------------

set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/Y"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} continue
    set arrival [sta::time_sta_ui [dict get $arrivals clk slow]]
    lassign [$output getAvgXY] found x y
    lappend taps [list $net $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "macro_clock.tcl: [llength $taps] taps, mean register arrival $target_mean ps"

# ----------------------------------------------------------------------------
# One buffer per macro clock pin
# ----------------------------------------------------------------------------

set count 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm original
    set macro [$iterm getInst]
    set cell  [[$macro getMaster] getName]
    set wanted [expr {$target_mean - [dict get $latency_ps $cell]}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]

    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
        set estimate [expr {$arrival + $buffer_ps + $wire_ps_per_um * $distance}]
        set error [expr {abs($estimate - $wanted)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }

    # The buffer stands just outside the macro on its pin edge
    set box [$macro getBBox]
    set x_center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set side [expr {$pin_x < $x_center ? -3.0 : 3.0}]
    set buffer_x [expr {int(($pin_x + $side) * $dbu)}]
    set buffer_y [expr {int($pin_y * $dbu)}]

    set name "clkbuf_macro_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "macro_clock.tcl: %s/%s wants %.1f ps, tap %s off by %.1f ps" \
        [$macro getName] [[$iterm getMTerm] getName] $wanted [$best getName] $best_error]
    incr count
}

global_connect
detailed_placement
estimate_parasitics -placement
