# ============================================================================
# clock.tcl  Clock root and sinks ahead of tree synthesis
# ============================================================================

# The trunk runs on M5 to M7, whose resistance is far below the platform's
# default clock estimate of 51 ohm/um, so the tree builder is given M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the register tree
# ----------------------------------------------------------------------------

# The tree builder puts the 27 macro clock pins on a tree of their own and
# delays the register tree to match it. The pins are taken off the clock net
# here and get their own trunk in macro_clock.tcl.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock.tcl: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Root buffer and trunk to the middle of the logic
# ----------------------------------------------------------------------------

# The port's BUFx4 would otherwise drive about 130 um of wire to the tree's
# root in the middle of the die. A root buffer beside the pin and one
# repeater carry the clock north to the logic, where the tree starts. The
# macro trunk in macro_clock.tcl branches off at the same repeater.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
proc trunk_buffer {name master from x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

set port_net [[$block findBTerm clk] getNet]
set loads [$port_net getITerms]
set box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set root_net  [trunk_buffer clkbuf_root   $master $port_net [expr {$pin_x - 2}] 1.2]
set trunk_net [trunk_buffer clkbuf_trunk  $master $root_net [expr {$pin_x - 4}] 50]
set core_net  [trunk_buffer clkbuf_core   $master $trunk_net [expr {$pin_x - 4}] 98]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $core_net
}
set ::clock_trunk_net [$trunk_net getName]

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------

# Placement leaves each clock gate near its enable logic, up to 100 um from
# the registers that it gates, and the gate's weak output then drives that
# wire. Each gate is moved to the centre of its registers, where the tree
# builder also roots the gated branch.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock gate level of the tree
# ----------------------------------------------------------------------------

# The tree builder treats the clock gates as macro sinks and pads every
# other branch with delay buffers to the slowest gated branch. Instead the
# gates and the ungated registers are split into four quadrants around the
# core buffer. Each quadrant buffer drives its gates directly and one
# register buffer, which stands in for a gate's delay ahead of the ungated
# registers. The tree builder then builds only the branches below.
set core_x 150.0
set core_y 100.0
set quadrants [dict create]
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set key [expr {$x < $core_x ? "west" : "east"}]_[expr {$y < $core_y ? "south" : "north"}]
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
    dict lappend quadrants $key [list $iterm $kind $x $y]
}

proc centroid {entries} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

set branch_nets {}
dict for {key entries} $quadrants {
    set gates {}
    foreach entry $entries {
        if {[lindex $entry 1] eq "gate"} {
            lappend gates $entry
        }
    }
    if {![llength $gates]} {
        set gates $entries
    }
    lassign [centroid $gates] x y
    set quadrant_net [trunk_buffer clkbuf_quadrant_$key $master $core_net $x $y]
    set registers {}
    foreach entry $entries {
        lassign $entry iterm kind
        if {$kind eq "gate"} {
            $iterm disconnect
            $iterm connect $quadrant_net
        } else {
            lappend registers $entry
        }
    }
    if {![llength $registers]} continue
    lassign [centroid $registers] x y
    set register_net [trunk_buffer clkbuf_registers_$key $master $quadrant_net $x $y]
    foreach entry $registers {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $register_net
    }
    lappend branch_nets [$register_net getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend branch_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend branch_nets [[[$block findBTerm ring_clk] getNet] getName]

# Leaf clusters of at most 12 sinks within 30 um: the default clusters left
# leaf buffers driving up to 110 ps of wire, and a trial tree with the
# smaller clusters arrived 11 ps earlier at the latest flop and cut the skew
# by 11 ps at SS and 8 ps at FF.
set cts_args {-sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 30 -sink_clustering_size 12}
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
    set cts_args $::env(CTS_ARGS)
}
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets [join $branch_nets " "]]]
puts "clock.tcl: [llength $branch_nets] branch nets for the tree builder"
