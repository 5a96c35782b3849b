# ============================================================================
# pins.tcl  Port placement from the pin order file
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set edge_layer     [dict create W M4 E M4 N M5 S M5]
set edge_side      [dict create W left E right N top S bottom]
set pin_order_file [file join [file dirname [info script]] pin_order.cfg]
if {[info exists ::env(PIN_ORDER_FILE)]} {
  set pin_order_file $::env(PIN_ORDER_FILE)
}

# ----------------------------------------------------------------------------
# Free stretches of each edge
# ----------------------------------------------------------------------------

# A macro touches an edge when it stands within 2 um of the core edge on
# that side. The stretch keeps 2 um from the die corners and the macros.
proc longest_stretch {edge} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set clear [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$edge eq "W" || $edge eq "E"} {
    set from [expr {[$die yMin] + $clear}]
    set to   [expr {[$die yMax] - $clear}]
  } else {
    set from [expr {[$die xMin] + $clear}]
    set to   [expr {[$die xMax] - $clear}]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      W { set flush [expr {[$box xMin] - [$core xMin] < $clear}] }
      E { set flush [expr {[$core xMax] - [$box xMax] < $clear}] }
      S { set flush [expr {[$box yMin] - [$core yMin] < $clear}] }
      N { set flush [expr {[$core yMax] - [$box yMax] < $clear}] }
    }
    if {!$flush} {
      continue
    }
    if {$edge eq "W" || $edge eq "E"} {
      lappend taken [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
    } else {
      lappend taken [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
    }
  }
  set best {0 0}
  set start $from
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $to $to]]] {
    lassign $span low high
    set end [expr {min($low, $to)}]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------

proc port_bits {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list $bterm]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  if {$bits eq ""} {
    error "Pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set sections {}
set channel [open $pin_order_file]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^#([WNES])\s+(gap|centre)$} $line -> edge span]} {
    lappend sections [list $edge $span]
    set ports($edge,$span) {}
  } elseif {$line eq "" || [string index $line 0] eq "#"} {
    continue
  } elseif {[info exists edge]} {
    foreach bterm [port_bits $line] {
      lappend ports($edge,$span) $bterm
    }
  } else {
    error "Pins: $line stands before any section"
  }
}
close $channel

set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set placed [$bterm getName] 0
}
foreach section $sections {
  foreach bterm $ports([join $section ,]) {
    dict incr placed [$bterm getName]
  }
}
dict for {name count} $placed {
  if {$count != 1} {
    error "Pins: port $name is listed $count times in $pin_order_file"
  }
}

# ----------------------------------------------------------------------------
# Centre-line ports
# ----------------------------------------------------------------------------

foreach section $sections {
  lassign $section edge span
  if {$span ne "centre"} {
    continue
  }
  if {[llength $ports($edge,$span)] != 1} {
    error "Pins: the $edge centre line takes exactly one port"
  }
  set name [[lindex $ports($edge,$span) 0] getName]
  set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  switch $edge {
    W { set x [expr {[$die xMin] / double($dbu)}] }
    E { set x [expr {[$die xMax] / double($dbu)}] }
    S { set y [expr {[$die yMin] / double($dbu)}] }
    N { set y [expr {[$die yMax] / double($dbu)}] }
  }
  place_pin -pin_name $name -layer [dict get $edge_layer $edge] \
    -location [list $x $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Ordered ports in the free stretches
# ----------------------------------------------------------------------------

# Ports are spread evenly over the stretch, and place_pin puts each on the
# nearest track. A stretch that holds the centre line of its edge is cut
# there, so that the centre-line port stays clear of the ordered ones.
foreach section $sections {
  lassign $section edge span
  if {$span ne "gap"} {
    continue
  }
  lassign [longest_stretch $edge] from to
  if {[info exists ports($edge,centre)]} {
    if {$edge eq "W" || $edge eq "E"} {
      set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    } else {
      set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    }
    set clear [expr {2 * $dbu}]
    if {$middle > $from && $middle < $to} {
      if {$middle - $from > $to - $middle} {
        set to [expr {$middle - $clear}]
      } else {
        set from [expr {$middle + $clear}]
      }
    }
  }

  set count [llength $ports($edge,$span)]
  set step  [expr {($to - $from) / double($count)}]
  puts [format "Pins: %d ports on the %s edge from %.3f to %.3f um" \
    $count $edge [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
  set position [expr {$from + $step / 2.0}]
  foreach bterm $ports($edge,$span) {
    switch $edge {
      W { set location [list [$die xMin] $position] }
      E { set location [list [$die xMax] $position] }
      S { set location [list $position [$die yMin]] }
      N { set location [list $position [$die yMax]] }
    }
    place_pin -pin_name [$bterm getName] -layer [dict get $edge_layer $edge] \
      -location [lmap value $location {expr {$value / double($dbu)}}] \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
