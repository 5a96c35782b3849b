# Fourth clock-tree design (trial, not in the flow): flow/clock.tcl with the
# sinks split into regions by the input bank columns, each with its own root.
# Run by flow/trials/trial_tree.sh; figures in runs/closure2.rst.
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
# macro trunk in macro_clock.tcl branches off at the same repeater. The
# buffers are SLVT, and FIRM once legalized, since the tree builder and the
# legalizer moved the core buffer 45 um east in a trial tree.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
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
# Clock gates cloned beside their registers
# ----------------------------------------------------------------------------

# One weak gate per enable drove up to 460 registers spread over 140 um, and
# the gated branches arrived up to 130 ps after the others. Each gate is
# cloned instead, one SLVT gate per group of at most 12 registers within
# 30 um, placed at the group's centre. The groups come from halving each
# gate's registers along the longer side of their box. The clones then sit
# on the tree like registers, one gate delay ahead of the registers they
# drive.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set group_size  12
set group_span  30.0

proc sink_groups {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width <= $span && $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [sink_groups [lrange $sorted $half end] $size $span]]
}

# ----------------------------------------------------------------------------
# Regions split by the input bank columns
# ----------------------------------------------------------------------------

# The two input bank columns stand 134 um tall across the middle of the
# die. A tree branch that mixes sinks on both sides of a column is routed
# around the column's end: in the closure run one leaf-level net went round
# the north end, 311 um long on M3 to M7, and gave its sinks 400 ps of slew
# and 175 ps of delay. The sinks are therefore split into three regions:
# west of the first column, the channel between the columns, and the rest.
# Each region gets a tree of its own, and no gate group spans two regions.
set ibuf_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_ibuf.g_bank*} [string map {\\ {}} [$inst getName]]]} {
        set box [$inst getBBox]
        lappend ibuf_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                                 [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
if {[llength $ibuf_boxes] != 8} {
    error "clock.tcl: expected 8 input banks, found [llength $ibuf_boxes]"
}
set column_a_min [tcl::mathfunc::min {*}[lmap b $ibuf_boxes {lindex $b 0}]]
set column_b_max [tcl::mathfunc::max {*}[lmap b $ibuf_boxes {lindex $b 1}]]
set column_a_max [tcl::mathfunc::min {*}[lmap b $ibuf_boxes {lindex $b 1}]]
set column_b_min [tcl::mathfunc::max {*}[lmap b $ibuf_boxes {lindex $b 0}]]
set columns_y_min [tcl::mathfunc::min {*}[lmap b $ibuf_boxes {lindex $b 2}]]
set ::region_west_edge  [expr {($column_a_min + $column_a_max) / 2.0}]
set ::region_chan_edge  [expr {($column_b_min + $column_b_max) / 2.0}]
puts [format "clock.tcl: columns %.1f-%.1f and %.1f-%.1f um, regions split at x %.1f and %.1f um" \
    $column_a_min $column_a_max $column_b_min $column_b_max $::region_west_edge $::region_chan_edge]

proc sink_region {x} {
    if {$x < $::region_west_edge} { return west }
    if {$x < $::region_chan_edge} { return channel }
    return main
}

proc region_split {sinks} {
    set parts [dict create]
    foreach sink $sinks {
        dict lappend parts [sink_region [lindex $sink 1]] $sink
    }
    return [dict values $parts]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clone_count 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    $gate swapMaster $gate_master
    if {![llength $sinks]} continue

    set index 0
    set groups {}
    foreach part [region_split $sinks] {
        set groups [concat $groups [sink_groups $part $group_size $group_span]]
    }
    foreach group $groups {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block [$net getName]_clone_$index]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $clone_net
            }
            incr clone_count
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        $clone setLocation [expr {int($sum_x / [llength $group] * $dbu)}] [expr {int($sum_y / [llength $group] * $dbu)}]
        $clone setPlacementStatus PLACED
        incr index
    }
}
puts "clock.tcl: [llength $gates] clock gates, $clone_count clones added"

# ----------------------------------------------------------------------------
# Region roots
# ----------------------------------------------------------------------------

# The west and channel regions hang on roots of their own, fed from the
# trunk by a buffer south of the columns, so that no clock net crosses a
# column: the feed runs west along the strip below the columns and north up
# the west region and up the channel. Each root stands at the centre of its
# region's sinks.
set region_sinks [dict create west {} channel {}]
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set region [sink_region [expr {$x / double($dbu)}]]
    if {$region eq "main"} continue
    dict lappend region_sinks $region [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set feed_x [expr {($column_a_max + $column_b_min) / 2.0}]
set feed_net [trunk_buffer clkbuf_region_feed $master $trunk_net $feed_x [expr {$columns_y_min - 6.0}]]
set region_nets {}
foreach region {west channel} {
    set sinks [dict get $region_sinks $region]
    if {![llength $sinks]} continue
    set sum_y 0.0
    foreach sink $sinks { set sum_y [expr {$sum_y + [lindex $sink 2]}] }
    set root_y [expr {$sum_y / [llength $sinks]}]
    if {$region eq "west"} {
        set root_x [expr {$column_a_min - 6.0}]
    } else {
        set root_x $feed_x
    }
    set net [trunk_buffer clkbuf_$region $master $feed_net $root_x $root_y]
    foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
    }
    lappend region_nets [$net getName]
    puts [format "clock.tcl: region %s, %d sinks, root at (%.1f, %.1f)" $region [llength $sinks] $root_x $root_y]
}
set ::clock_region_nets [concat [list [$feed_net getName]] $region_nets]

detailed_placement
foreach name {clkbuf_root clkbuf_trunk clkbuf_core clkbuf_region_feed clkbuf_west clkbuf_channel} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus FIRM }
}

# The tree builder builds one tree from the core buffer to the ungated
# registers and the gates of the main region, one from each region root,
# and the ring clock's tree.
set branch_nets [concat [list [$core_net getName]] $region_nets [list [[[$block findBTerm ring_clk] getNet] getName]]]

# Leaf clusters of at most 12 sinks within 30 um: the default clusters left
# leaf buffers driving up to 110 ps of wire, and a trial tree with the
# smaller clusters arrived 11 ps earlier at the latest flop and cut the skew
# by 11 ps at SS and 8 ps at FF. Clusters of 16 within 40 um added 14 ps of
# skew at SS. Every tree buffer is SLVT.
#
# The tree builder clusters the gates apart from the registers. With its
# default clusters, one leaf buffer in the channel between the input banks
# drove gates 50 um apart, and after global routing its net read 63 fF and
# its gates 130 ps late, a hold miss of 143 ps at FF between two gates of
# one lane. Gate clusters are held to 8 gates within 30 um.
set cts_args {-sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 30 -sink_clustering_size 12
    -macro_clustering_max_diameter 30 -macro_clustering_size 8
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL}
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
    set cts_args $::env(CTS_ARGS)
}
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets [join $branch_nets " "]]]
puts "clock.tcl: [llength $branch_nets] branch nets for the tree builder"
