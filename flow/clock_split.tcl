# ============================================================================
# clock_split.tcl  Split tree nets whose loads lie across an input bank column
# ============================================================================

# The input banks stand in two columns of four macros, 8.4 um wide and
# 134 um tall, which block M1 to M4. The tree builder does not see them, and
# clusters loads on both sides of a column under one buffer. Routed, such a
# net goes round the end of the column: in the second closure run one of
# them was 311 um long, read 443 ps of slew at SS and put 7 leaf buffers
# 190 ps late (runs/closure2.rst).
#
# Here every net of the tree builder (driver named clkbuf_*, net clknet_*,
# the script-placed trunk and macro nets excepted) and every net of a clock
# gate is looked at. A load that lies on the other side of a column from the
# net's driver, with both of them inside the column's height, is crossing.
# Where the crossing loads of one side see more than CLOCK_SPLIT_DELAY ps of
# wire from the driver's output or more than CLOCK_SPLIT_SLEW ps of slew
# (latest arrival and slew, extracted parasitics), they get a new SLVT
# buffer at their centroid, fed by the old driver, so that only one two-pin
# net crosses the column. A buffer costs 15 to 20 ps, so groups with less
# wire delay than that and some margin are left as they are. The buffers
# are placed here and legalized with the other new cells of the stage.
#
# In the third closure run a first round (40 ps, nets of the tree builder
# only) took the latest register from 410 to 384 ps at SS; the nets it left
# were a leaf net with 30 ps of crossing wire routed round a column's end
# (101 ps of slew) and a gate clone with 83 ps of slew on its crossing
# loads, which broke the clock slew limit at TT (runs/closure3.rst).
#
# Sourced by eco.tcl with the design loaded and timed on extracted
# parasitics. Sets ::clock_split_count.

# The limits come per ECO round (CLOCK_SPLIT_DELAY_1 and so on in
# flow/config.mk); a slew limit of 0 turns the slew test off, and
# CLOCK_SPLIT_GATES 0 leaves the clock gates' nets out.
foreach var {CLOCK_SPLIT_DELAY CLOCK_SPLIT_SLEW CLOCK_SPLIT_GATES} {
    set ::clock_split($var) $::env(${var}_$::env(ECO_ROUND))
}
# Buffers of the first round are clkbuf_split_N, of the second clkbuf_split2_N.
set ::clock_split_prefix [expr {$::env(ECO_ROUND) == 1 ? "split_" : "split$::env(ECO_ROUND)_"}]

proc clock_split_columns {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cols  [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        set box [$inst getBBox]
        set key [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $cols $key]} {
            lassign [dict get $cols $key] x0 x1 y0 y1
            dict set cols $key [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] \
                [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set cols $key [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set out {}
    foreach key [lsort -integer [dict keys $cols]] {
        lappend out [dict get $cols $key]
    }
    return $out
}

# Side of a point: the number of columns whose centre lies west of it.
proc clock_split_side {cols x} {
    set side 0
    foreach c $cols {
        lassign $c x0 x1
        if {$x > ($x0 + $x1) / 2} { incr side }
    }
    return $side
}

proc clock_split_inside {cols y} {
    foreach c $cols {
        lassign $c x0 x1 y0 y1
        if {$y < $y0 || $y > $y1} { return 0 }
    }
    return 1
}

proc clock_split_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set a [get_property $pin arrival_max_rise]
    if {$a eq "" || $a eq "INF" || $a eq "-INF"} {
        error "clock_split: no arrival on [get_full_name $pin]"
    }
    return $a
}

proc clock_split_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set s [get_property $pin slew_max_rise]
    if {$s eq "" || $s eq "INF"} {
        error "clock_split: no slew on [get_full_name $pin]"
    }
    return $s
}

proc clock_split_pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_split {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cols  [clock_split_columns]
    if {[llength $cols] != 2} {
        error "clock_split: [llength $cols] input bank columns found, 2 expected"
    }
    foreach c $cols {
        lassign $c x0 x1 y0 y1
        puts [format "clock_split: column x %.1f-%.1f y %.1f-%.1f" \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set ::clock_split_count 0
    set nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "CLOCK"} continue
        if {[string match *macro* $name] || [string match *split* $name]} continue
        lappend nets $net
    }
    set work {}
    foreach net $nets {
        set drv ""
        set loads {}
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set drv $it } else { lappend loads $it }
        }
        if {$drv eq ""} continue
        set dname [[$drv getInst] getName]
        set dmaster [[[$drv getInst] getMaster] getName]
        set tree [expr {[string match clkbuf_* $dname] && [string match clknet_* [$net getName]]}]
        if {!$tree && !($::clock_split(CLOCK_SPLIT_GATES) && [string match ICG* $dmaster])} continue
        lassign [clock_split_pin_xy $drv] dx dy
        if {![clock_split_inside $cols $dy]} continue
        set dside [clock_split_side $cols $dx]
        set groups [dict create]
        foreach it $loads {
            # A buffer of an earlier split already stands for its side.
            if {[string match clkbuf_split* [[$it getInst] getName]]} continue
            lassign [clock_split_pin_xy $it] lx ly
            if {![clock_split_inside $cols $ly]} continue
            set side [clock_split_side $cols $lx]
            if {$side != $dside} { dict lappend groups $side $it }
        }
        set da [clock_split_arrival $drv]
        dict for {side group} $groups {
            set wire 0
            set slew 0
            foreach it $group {
                set wire [expr {max($wire, [clock_split_arrival $it] - $da)}]
                set slew [expr {max($slew, [clock_split_slew $it])}]
            }
            set slow [expr {$::clock_split(CLOCK_SPLIT_SLEW) > 0 && $slew > $::clock_split(CLOCK_SPLIT_SLEW)}]
            set verdict [expr {$wire > $::clock_split(CLOCK_SPLIT_DELAY) || $slow ? "split" : "kept"}]
            puts [format "clock_split: %s: %d loads on side %d, driver %s on side %d, %.1f ps of wire, %.1f ps of slew: %s" \
                [$net getName] [llength $group] $side [[$drv getInst] getName] $dside $wire $slew $verdict]
            if {$verdict eq "split"} { lappend work [list $net $drv $side $group] }
        }
    }
    foreach item $work {
        lassign $item net drv side group
        if {1} {
            set sx 0; set sy 0
            foreach it $group {
                lassign [clock_split_pin_xy $it] lx ly
                set sx [expr {$sx + $lx}]; set sy [expr {$sy + $ly}]
            }
            set n [llength $group]
            set cx [expr {$sx / $n}]
            set cy [expr {$sy / $n}]
            # Keep the buffer on its loads' side, 2 um off the column edge.
            set margin [expr {2 * $dbu}]
            set west  [expr {$side == 0 ? -1e12 : [lindex $cols [expr {$side - 1}] 1] + $margin}]
            set east  [expr {$side == [llength $cols] ? 1e12 : [lindex $cols $side 0] - $margin - [$master getWidth]}]
            set cx [expr {int(min(max($cx, $west), $east))}]
            set cy [expr {int($cy)}]
            set bname "clkbuf_$::clock_split_prefix$::clock_split_count"
            set inst [odb::dbInst_create $block $master $bname]
            set out  [odb::dbNet_create $block "clknet_$::clock_split_prefix$::clock_split_count"]
            $out setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $out
            foreach it $group {
                $it disconnect
                $it connect $out
            }
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            puts [format "clock_split: %s: %d loads to %s at (%.1f, %.1f)" \
                [$net getName] $n $bname \
                [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
            incr ::clock_split_count
        }
    }
    puts "clock_split: $::clock_split_count buffers added"
}

clock_split
