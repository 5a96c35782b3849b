# ============================================================================
# check_place.tcl  Constraints, macros and supply pins after placement
# ============================================================================

# Runs through ORFS's run target, which sets the environment. Any finding
# stops the session with an error.

set placed $::env(RESULTS_DIR)/3_3_place_gp.odb
set findings {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints as committed
# ----------------------------------------------------------------------------

# OpenSTA only warns about a pattern that matches nothing, so every message
# printed while the constraints are read counts as a finding.
sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
        lappend findings "constraints: $line"
    }
}

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
    lappend findings "check_setup: $messages"
}

# This OpenSTA counts an endpoint that only a set_max_delay from an
# asynchronous input reaches (a reset synchronizer's first stage) as
# unconstrained. Such an endpoint has a timed path, an unconstrained one has
# none.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        lappend findings "unconstrained endpoint: $name"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 19} {
    lappend findings "macros: [llength $macros] found, 19 expected"
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {![$macro isFixed]} {
        lappend findings "macro $name: status [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "macro $name: outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend findings "macro $name: origin off the manufacturing grid"
    }
}

foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend findings "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# ORFS connects the supplies of buffers added since the floorplan only in its
# final stage. The stored rules are applied here, in this session alone, so
# that a pin which no rule reaches shows up now.
global_connect

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend findings "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend findings "supply: [expr {$unconnected - 10}] more supply pins unconnected"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach finding $findings {
    puts "FINDING $finding"
}
if {[llength $findings]} {
    error "check_place: [llength $findings] findings in $placed"
}
puts "check_place: constraints, macros and supplies clean in $placed"
