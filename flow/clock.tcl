# ============================================================================
# clock.tcl  Clock root, tap tree and sinks ahead of tree synthesis
# ============================================================================

# The trunk runs on M5 to M7, whose resistance is far below the platform's
# default clock estimate of 51 ohm/um, so the tree builder is given M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the register tree
# ----------------------------------------------------------------------------

# Pins rejoin in macro_clock.tcl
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
# Root buffer and trunk
# ----------------------------------------------------------------------------

# Script buffer with its own net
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

# Root, trunk and core buffers
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set port_net [[$block findBTerm clk] getNet]
set loads [$port_net getITerms]
set box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set root_net  [trunk_buffer clkbuf_root  $master $port_net  [expr {$pin_x - 2}] 1.2]
set trunk_net [trunk_buffer clkbuf_trunk $master $root_net  [expr {$pin_x - 4}] 50]
set core_net  [trunk_buffer clkbuf_core  $master $trunk_net [expr {$pin_x - 4}] 98]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $core_net
}
set ::clock_trunk_net [$trunk_net getName]

# ----------------------------------------------------------------------------
# Sides of the bank columns
# ----------------------------------------------------------------------------

# Input bank columns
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
set column_a_min    [tcl::mathfunc::min {*}[lmap b $ibuf_boxes {lindex $b 0}]]
set column_a_max    [tcl::mathfunc::min {*}[lmap b $ibuf_boxes {lindex $b 1}]]
set column_b_min    [tcl::mathfunc::max {*}[lmap b $ibuf_boxes {lindex $b 0}]]
set column_b_max    [tcl::mathfunc::max {*}[lmap b $ibuf_boxes {lindex $b 1}]]
set ::columns_y_min [tcl::mathfunc::min {*}[lmap b $ibuf_boxes {lindex $b 2}]]
set ::west_edge     [expr {($column_a_min + $column_a_max) / 2.0}]
set ::channel_edge  [expr {($column_b_min + $column_b_max) / 2.0}]

# Compressor bank columns
set comp_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_comp.g_bank*} [string map {\\ {}} [$inst getName]]]} {
        set box [$inst getBBox]
        lappend comp_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                                 [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set comp_boxes [lsort -real -index 0 $comp_boxes]
set ::comp_x_min [lindex $comp_boxes 0 0]
set ::comp_edge  [expr {([lindex $comp_boxes 1 0] + [lindex $comp_boxes 1 1]) / 2.0}]
set ::comp_x_max [expr {[lindex $comp_boxes 1 1] + 14.0}]
set ::comp_y_min [lindex $comp_boxes 0 2]
set ::comp_y_max [lindex $comp_boxes 0 3]

# Both kinds of column block M1 to M4, so no gate group and no tap spans
# two sides. The compressor sides end at the next weight bank, 14 um east
# of the second compressor bank.
proc sink_side {x y} {
    if {$y < $::columns_y_min - 4.0} { return south }
    if {$x < $::west_edge} { return west }
    if {$x < $::channel_edge} { return channel }
    if {$y >= $::comp_y_min && $y <= $::comp_y_max && $x > $::comp_x_min && $x < $::comp_x_max} {
        return [expr {$x < $::comp_edge ? "comp_mid" : "comp_east"}]
    }
    return main
}

# ----------------------------------------------------------------------------
# Clock gates cloned beside their registers
# ----------------------------------------------------------------------------

# Groups of at most 12 registers within 30 um
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set group_size  12
set group_span  30.0

# Halving along the longer side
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

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# One clone per group, at the group's centre
set clone_count 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set parts [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        dict lappend parts [sink_side $x $y] [list $iterm $x $y]
    }
    $gate swapMaster $gate_master
    if {![dict size $parts]} continue

    set groups {}
    foreach part [dict values $parts] {
        set groups [concat $groups [sink_groups $part $group_size $group_span]]
    }
    set index 0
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
# Tap tree
# ----------------------------------------------------------------------------

# The tree builder does not see the bank columns and let its upper levels
# span them, so the levels above the taps are placed here and the tree
# builder builds only below the taps.
set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master    [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Branch buffers: name, parent, x, y
#
# Horizontal wires cross a bank column only on M6, and the global router
# took a core net with branches on both sides of the input columns round
# their north end, about 200 ps late. The west and the channel are fed from
# the trunk along the strip south of the columns instead. M6 is nearly full
# in the 14 um gap between weight bank 8 and the compressor banks, where
# an east feed at y 92 was routed 58 ps late, and nearly free over the
# compressor banks, so the east feed runs there at y 118. The south-east
# taps and the far east hang on a branch of their own beside bank 8.
set branches {
    north      core       160 118
    south      core       146  45
    east_feed  trunk      172 118
    east       east_feed  197 118
    east_south trunk      200  80
    far        east_south 245  95
    feed       trunk      125  18
    west       feed        89  90
    channel    feed       111  60
}

# Taps: name, kind, side, branch, x, y, delay buffers ahead of the tap
#
# Gates and ungated registers hang on taps of their own. The delay buffers
# (about 17 ps each at SS) stand in for the gate delay ahead of gated
# registers and even out the branches. Their counts were set on
# global-route estimates of the whole tree (runs/tap-tree.rst).
#
# The gate taps main_nw and main_se carry one delay buffer more than the
# balance asks for (useful skew). Their registers capture the lane operand
# paths from the weight select copies, whose gates hang on main_sw_n: at
# global route of the tree without it, their worst capture slack at SS was
# -41.1 and -92.1 ps and their worst launch slack +27.4 and +45.3 ps, and
# with it the global-route setup moved from -92.1 to -2.0 ps
# (runs/tap-tree.rst, trial k).
set taps {
    west        gate      west       west         89  110  0
    channel     gate      channel    channel     112  102  0
    main_sw_s   gate      main       south       145   52  1
    main_sw_n   gate      main       south       143   79  0
    main_nw     gate      main       north       141  125  2
    main_c      gate      main       north       166  106  1
    main_n      gate      main       north       169  128  1
    comp_mid    gate      comp_mid   east        196  120  0
    comp_east   gate      comp_east  east        218  121  0
    main_se     gate      main       east_south  203   89  2
    far_east    gate      main       far         295   98  0
    west_gap    register  west       west         78   97  1
    west_b      register  west       west         87   92  1
    west_c      register  west       west         89   72  2
    west_d      register  west       west         89  141  2
    channel     register  channel    channel     112  144  2
    south_w     register  south      feed         92   11  4
    south_m     register  south      south       151    6  3
    south_e     register  south      east_south  198    6  4
    main_sw     register  main       south       139   74  3
    main_nw     register  main       north       133  140  3
    main_n      register  main       north       184  140  3
    comp_east   register  comp_east  east        219  118  0
    main_e      register  main       east        226  104  2
    comp_mid    register  comp_mid   east        197  129  2
    main_se     register  main       east_south  204   75  3
}

# Branch buffers
set branch_net [dict create core $core_net trunk $trunk_net]
foreach {name parent x y} $branches {
    dict set branch_net $name [trunk_buffer clkbuf_branch_$name $branch_master [dict get $branch_net $parent] $x $y]
}

# Nearest tap of the sink's kind on its side
set tap_sinks [dict create]
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_branch_* [$inst getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "register"}]
    set side [sink_side $x $y]
    set best ""
    set best_distance 1e9
    foreach {tap tap_kind tap_side branch tap_x tap_y stages} $taps {
        if {$tap_kind ne $kind || $tap_side ne $side} continue
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock.tcl: no $kind tap on side $side for [$inst getName]"
    }
    dict lappend tap_sinks "$best $kind" [list $iterm $x $y]
}

# Tap buffers at the centre of their sinks
set ::tap_nets {}
set fixed_names {clkbuf_root clkbuf_trunk clkbuf_core}
foreach {name parent x y} $branches {
    lappend fixed_names clkbuf_branch_$name
}
foreach {tap kind side branch tap_x tap_y stages} $taps {
    if {![dict exists $tap_sinks "$tap $kind"]} continue
    set sinks [dict get $tap_sinks "$tap $kind"]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set net [dict get $branch_net $branch]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [trunk_buffer clkbuf_tap_${tap}_${kind}_delay_$stage $tap_master $net $centre_x $centre_y]
        lappend fixed_names clkbuf_tap_${tap}_${kind}_delay_$stage
    }
    set net [trunk_buffer clkbuf_tap_${tap}_$kind $tap_master $net $centre_x $centre_y]
    lappend fixed_names clkbuf_tap_${tap}_$kind
    foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
    }
    lappend ::tap_nets [$net getName]
    puts [format "clock.tcl: tap %-10s %-8s %4d sinks at (%.1f, %.1f), branch %s, %d delay buffers" \
        $tap $kind [llength $sinks] $centre_x $centre_y $branch $stages]
}

# Legal and fixed
detailed_placement
foreach name $fixed_names {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tree builder below the taps
# ----------------------------------------------------------------------------

# With -clk_nets only the listed nets get a tree. Listed, each gate's own
# net of at most 12 registers got two buffer levels (about 40 ps on every
# gated register), so the gates drive their registers directly.
set branch_nets $::tap_nets
lappend branch_nets [[[$block findBTerm ring_clk] getNet] getName]

# Leaf clusters of at most 12 sinks within 30 um: the default clusters left
# leaf buffers driving up to 110 ps of wire. Gate clusters are held to 8
# gates within 30 um, since one leaf buffer with the default clusters drove
# gates 50 um apart and made a hold miss of 143 ps at FF between two gates
# of one lane.
set cts_args {-sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 30 -sink_clustering_size 12
    -macro_clustering_max_diameter 30 -macro_clustering_size 8
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL}
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
    set cts_args $::env(CTS_ARGS)
}
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets [join $branch_nets " "]]]
puts "clock.tcl: [llength $::tap_nets] tap nets for the tree builder"
