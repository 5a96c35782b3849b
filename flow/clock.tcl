# ============================================================================
# clock.tcl  Clock tree settings ahead of synthesis of the tree
# ============================================================================

# The trunk runs on M5 to M7, whose resistance is far below the platform's
# default clock estimate of 51 ohm/um, so the tree builder is given M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins off the register tree
# ----------------------------------------------------------------------------

# The tree builder puts the 27 macro clock pins on a tree of their own and
# delays the register tree to match it. The pins are taken off the clock net
# here and hung on taps of the finished register tree by macro_clock.tcl, so
# that each one leads the registers by the macro's internal latency.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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
