# ============================================================================
# tap_report.tcl  Register clock arrivals grouped by tap
# ============================================================================

# Run as openroad -exit -no_init tap_report.tcl with ODB, CLOCK_CORNER (ss or
# ff) and CLOCK_PARASITICS (placement or global_routing) set, from the
# project folder. Arrivals as in scripts/check_clock.tcl.

set corner_tag [string toupper $::env(CLOCK_CORNER)]
set platform /opt/orfs/flow/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries, database, parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
    foreach file [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                       OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/bfc_slice.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
if {$::env(CLOCK_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
worst_slack -max
worst_slack -min

# Mean of the early and late rising arrival of clk at a pin, in ps
proc arrival {pin} {
    set vertex [lindex [$pin vertices] end]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
            if {$name ne "clk"} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend times [expr {[$path arrival] - [[sta::find_clock $name] time $edge]}]
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

proc statistics {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [format "%4d %6.1f %6.1f %6.1f" [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Script buffers
# ----------------------------------------------------------------------------

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match clkbuf_branch_* $name] && ![string match clkbuf_tap_* $name] && $name ni {clkbuf_core clkbuf_trunk}} continue
    set pin [get_pins $name/Y]
    set load [llength [[[$inst findITerm Y] getNet] getITerms]]
    lassign [$inst getLocation] x y
    puts [format "buffer %-34s (%6.1f,%6.1f) out %6.1f fanout %3d" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [arrival $pin] [expr {$load - 1}]]
}

# ----------------------------------------------------------------------------
# Registers by tap
# ----------------------------------------------------------------------------

set groups [dict create]
set depths [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set tap "(none)"
    set gated ungated
    set depth 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated gated
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        incr depth
        if {[string match clkbuf_tap_* $name] && ![string match *_delay_* $name]} {
            regsub {^clkbuf_tap_(.*)_(gate|register)$} $name {\1} tap
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set time [arrival $pin]
    if {$time eq ""} continue
    dict lappend groups "$tap $gated" $time
    dict lappend depths "$tap $gated" $depth
}
puts [format "%-12s %-8s %4s %6s %6s %6s  depths" tap class n min mean max]
foreach key [lsort [dict keys $groups]] {
    lassign $key tap gated
    set depth_list [lsort -integer -unique [dict get $depths $key]]
    puts [format "%-12s %-8s %s  %s" $tap $gated [statistics [dict get $groups $key]] $depth_list]
}
