# ============================================================================
# eco_route.tcl  Routing of the nets that an ECO stage changed
# ============================================================================

# Reads ECO_IN and the list of nets whose pins changed (ECO_NETS), routes
# those nets again and keeps every other wire, the clock nets' included.
# Writes ECO_OUT. No extraction runs here: extract_parasitics rewrites every
# routed wire in memory and drops the router's patches, so the database is
# written from a session that never extracted (runs/trial-eco-keep.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc

set block [ord::get_db_block]

set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

# Pins that the router named in DRT-1231 (no access point) in an earlier
# try, one INSTANCE/PIN a line: their nets are routed again too.
set access {}
if {[env_var_exists_and_non_empty ECO_ACCESS] && [file exists $::env(ECO_ACCESS)]} {
  set channel [open $::env(ECO_ACCESS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set it [$block findITerm $name]
    if {$it eq "NULL"} {
      error "eco_route: no pin $name"
    }
    if {[$it getNet] ne "NULL"} {
      lappend access [[$it getNet] getName]
    }
  }
  close $channel
}

# Clock wires as they stand, to count those that the router moves
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set shapes {}
  set pit [odb::dbWirePathItr]
  $pit begin $wire
  set path [odb::dbWirePath]
  set ps [odb::dbWirePathShape]
  while {[$pit getNextPath $path]} {
    while {[$pit getNextShape $ps]} {
      set s [$ps cget -shape]
      if {[$s isVia]} {
        set via [$s getTechVia]
        set layer [expr {$via eq "NULL" ? [[$s getVia] getName] : [$via getName]}]
      } else {
        set layer [[$s getTechLayer] getName]
      }
      lappend shapes "$layer [$s xMin] [$s yMin] [$s xMax] [$s yMax]"
    }
  }
  return [lsort $shapes]
}
set clock_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    dict set clock_before [$net getName] [wire_signature $net]
  }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# The patch stage gave the changed nets their global routes. Their old
# wires go, and the router lays new ones along those guides.
remove_fillers
set rerouted [lsort -unique [concat $names $access]]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: [llength $rerouted] nets routed again ([llength $access] for pins without access), [expr {[llength [$block getNets]] - [llength $rerouted]}] nets keep their wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "eco_route: $violations routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Nets of two pins or more without a wire, by name
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)_unrouted.odb
  error "eco_route: [llength $unrouted] nets without a wire: [lrange $unrouted 0 19]"
}

set moved 0
foreach {name shapes} $clock_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_signature $net] ne $shapes} {
    incr moved
    puts "eco_route: clock net $name changed its wire"
  }
}
puts "eco_route: $moved of [dict size $clock_before] clock nets changed their wires"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
