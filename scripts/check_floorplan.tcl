# ============================================================================
# check_floorplan.tcl  Placed slice held to the floorplan and scan plan
# ============================================================================

# Run as openroad -no_init -exit scripts/check_floorplan.tcl. The databases
# and the flow's settings come from the environment, as named below.

set failures 0
set status [dict create]
set pending_keys {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc report {key ok text} {
  global failures pending_keys status
  dict set status $key $ok
  if {$ok} {
    puts "PASS     $key  $text"
  } elseif {$key in $pending_keys} {
    puts "PENDING  $key  $text"
  } else {
    puts "FAIL     $key  $text"
    incr failures
  }
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL     floorplan_setup  $name is not set"
    exit 1
  }
  return $::env($name)
}

# A failing check whose key is listed as an open item reports PENDING.
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
  set pending_file $::env(PENDING_FILE)
}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  while {[gets $channel line] >= 0} {
    set key [lindex [regexp -inline {\S+} $line] 0]
    if {[string match floorplan_* $key]} {
      lappend pending_keys $key
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db [require_env SYNTH_ODB]
set dbu [[[$synth_db getChip] getBlock] getDbUnitsPerMicron]
set synth_cell_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_cell_area [expr {$synth_cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
odb::dbDatabase_destroy $synth_db

read_db [require_env PLACED_ODB]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set rows  [$block getRows]
set dbu   [$block getDbUnitsPerMicron]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set ratio       [expr {$die_width / $die_height}]
set margins     [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                      [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin_spread [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]}]

report floorplan_outline [expr {abs($ratio - 1.6) < 0.0005 && $margin_spread < 0.002}] \
  [format "die %.3f x %.3f um (%.1f um2), ratio %.4f, core margins %s um" \
    $die_width $die_height [expr {$die_width * $die_height}] $ratio $margins]

# The outline was frozen at RTL freeze (specification, section 5.1): the
# die the flow derives from the frozen netlist, 56% starting utilization
# and a die ratio of 1.6. Any other die fails.
set frozen_width  308.016
set frozen_height 192.510
report floorplan_frozen [expr {abs($die_width - $frozen_width) < 0.0005 && abs($die_height - $frozen_height) < 0.0005}] \
  [format "die %.3f x %.3f um, frozen %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The outline comes from 56% of the synthesized cells plus the macros, in
# whole rows, so it may fall short of 56% by less than half a point.
set macros {}
set macro_area 0.0
set placed_cell_area 0.0
set logic_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set placed_cell_area [expr {$placed_cell_area + $area}]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set logic_cell_area [expr {$logic_cell_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set starting  [expr {100.0 * ($synth_cell_area + $macro_area) / $core_area}]
set placed    [expr {100.0 * ($placed_cell_area + $macro_area) / $core_area}]

# Placed counts filler, decap and tap cells too. Logic leaves them out and
# compares with the starting figure.
set logic     [expr {100.0 * ($logic_cell_area + $macro_area) / $core_area}]

report floorplan_utilization [expr {$starting <= 56.0 && $starting >= 55.5}] \
  [format "starting %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), placed %.2f%%, logic and macros %.2f%% (cells %.1f um2)" \
    $starting $synth_cell_area $macro_area $core_area $placed $logic $logic_cell_area]

# ----------------------------------------------------------------------------
# Macro orientations and places
# ----------------------------------------------------------------------------

set plan {
  fakeram7_256x256   {0 R180 1 R180 2 R180 3 R180 4 MX 5 MX 6 MX 7 MX 8 MX}
  fakeregfile_128x64 {0 MY 1 MY 2 MY 3 MY 4 MY 5 MY 6 MY 7 MY}
  fakeram7_256x32    {0 R0 1 R0}
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set tolerance [[[lindex $rows 0] getSite] getHeight]

proc flush {box side} {
  global core tolerance
  switch $side {
    W { return [expr {[$box xMin] - [$core xMin] < $tolerance}] }
    E { return [expr {[$core xMax] - [$box xMax] < $tolerance}] }
    S { return [expr {[$box yMin] - [$core yMin] < $tolerance}] }
    N { return [expr {[$core yMax] - [$box yMax] < $tolerance}] }
  }
}

# Edges that each weight bank stands flush with, and the side of the centre
# line for the others
set weight_edges {0 {W S} 1 {W N} 2 S 3 N 4 S 5 N 6 {E S} 7 {E N} 8 S}

set wrong {}
set found 0
set banks [dict create]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {![dict exists $plan $master]} {
    lappend wrong "$name: $master is not in the plan"
    continue
  }
  if {![regexp {\[(\d+)\\?\]} $name -> index]} {
    lappend wrong "$name: no bank number"
    continue
  }
  if {![dict exists $plan $master $index] || [dict exists $banks $master,$index]} {
    lappend wrong "$name: bank $index unexpected or twice"
    continue
  }
  dict set banks $master,$index $inst
  incr found
  set want [dict get $plan $master $index]
  if {[$inst getOrient] ne $want} {
    lappend wrong "$name: [$inst getOrient], plan $want"
  }
  set box [$inst getBBox]
  switch $master {
    fakeram7_256x256 {
      foreach side [dict get $weight_edges $index] {
        if {![flush $box $side]} {
          lappend wrong "$name: not flush with the $side edge"
        }
      }
      if {$index == 8 && [$box xMin] <= $centre} {
        lappend wrong "$name: not east of the centre line"
      }
    }
    fakeregfile_128x64 {
      if {[$box xMax] > $centre} {
        lappend wrong "$name: east of the centre line"
      }
    }
    fakeram7_256x32 {
      if {[$box xMin] < $centre} {
        lappend wrong "$name: west of the centre line"
      }
    }
  }
}
report floorplan_macros [expr {$found == 19 && $wrong eq ""}] \
  "$found of 19 macros by plan[expr {$wrong eq "" ? "" : ": [join $wrong {; }]"}]"

# ----------------------------------------------------------------------------
# Macro spacing
# ----------------------------------------------------------------------------

# Macros stand flush (less than a row apart) or at least 14 um apart, from
# each other and from the core edges, so that no short row is left without
# taps.
set spacing [expr {14 * $dbu}]
set wrong {}
set closest 1e9
foreach first $macros {
  set a [$first getBBox]
  foreach side {W E S N} {
    switch $side {
      W { set gap [expr {[$a xMin] - [$core xMin]}] }
      E { set gap [expr {[$core xMax] - [$a xMax]}] }
      S { set gap [expr {[$a yMin] - [$core yMin]}] }
      N { set gap [expr {[$core yMax] - [$a yMax]}] }
    }
    if {$gap < 0 || ($gap >= $tolerance && $gap < $spacing)} {
      lappend wrong [format "%s: %.3f um from the %s core edge" [$first getName] [um $gap] $side]
    }
  }
  foreach second $macros {
    if {[$second getId] <= [$first getId]} {
      continue
    }
    set b [$second getBBox]
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [expr {max($dx, $dy)}]
    if {$gap < 0} {
      lappend wrong "[$first getName] and [$second getName]: overlap"
    } elseif {$gap >= $tolerance && $gap < $spacing} {
      lappend wrong [format "%s and %s: %.3f um" [$first getName] [$second getName] [um $gap]]
    }
    if {$gap >= $tolerance} {
      set closest [expr {min($closest, $gap)}]
    }
  }
}
report floorplan_spacing [expr {$wrong eq ""}] \
  [format "closest non-flush pair %.3f um%s" [um $closest] [expr {$wrong eq "" ? "" : ": [join $wrong {; }]"}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row comes within 2 um of a macro, so that no cell can once it is
# legalized. Cells of a global placement still stand off the rows.
set keepout [expr {2 * $dbu}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout + 1}]
  set y0 [expr {[$box yMin] - $keepout + 1}]
  set x1 [expr {[$box xMax] + $keepout - 1}]
  set y1 [expr {[$box yMax] + $keepout - 1}]
  foreach row $rows {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      lappend intruders "[$row getName] at [$inst getName]"
    }
  }
}
report floorplan_keepout [expr {$intruders eq ""}] \
  "[llength $intruders] rows within 2 um of a macro[expr {$intruders eq "" ? "" : ": [join [lrange $intruders 0 9] {; }]"}]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set sides {
  smp_*      W
  wgt_*      N
  bm_*       E
  ring_*     S
  clk        S
  rst_n      S
  test_mode  S
  scan_*     S
}
set wrong {}
set counts [dict create W 0 N 0 E 0 S 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} {
    lappend wrong "$name: not placed"
    continue
  }
  set box [$pin getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side W }
  if {[$box xMax] >= [$die xMax]} { set side E }
  if {[$box yMin] <= [$die yMin]} { set side S }
  if {[$box yMax] >= [$die yMax]} { set side N }
  if {$want eq "" || $side ne $want} {
    lappend wrong "$name: edge '$side', plan '$want'"
    continue
  }
  dict incr counts $side
  if {$name eq "clk"} {
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# The clk pin enters at the centre line beside weight bank 8, not under it.
if {![info exists clock_x]} {
  lappend wrong "clk: not found"
} elseif {[dict exists $banks fakeram7_256x256,8]} {
  set bank [[dict get $banks fakeram7_256x256,8] getBBox]
  if {abs($clock_x - $centre) > $dbu} {
    lappend wrong [format "clk: %.3f um from the centre line" [um [expr {$clock_x - $centre}]]]
  }
  if {$clock_x >= [$bank xMin] || [$bank xMin] - $clock_x > 10 * $dbu} {
    lappend wrong [format "clk: %.3f um west of weight bank 8" [um [expr {[$bank xMin] - $clock_x}]]]
  }
}
report floorplan_pins [expr {$wrong eq ""}] \
  "ports per edge $counts[expr {$wrong eq "" ? "" : ": [join [lrange $wrong 0 9] {; }]"}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7. M8 and M9 carry the chip grid, and the supply
# pins are on M9.
set tech [ord::get_db_tech]
set top  [[$tech findLayer M7] getRoutingLevel]
set wrong {}
set max_layer [require_env MAX_ROUTING_LAYER]
if {$max_layer ne "M7"} {
  lappend wrong "MAX_ROUTING_LAYER is $max_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $top) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
        lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
report floorplan_layers [expr {$wrong eq ""}] \
  "MAX_ROUTING_LAYER $max_layer[expr {$wrong eq "" ? "" : ": [join [lrange [lsort -unique $wrong] 0 9] {; }]"}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain runs from scan_in[k] through SI and QN of each scan flop to
# scan_out[k], through buffers, inverters and lockup latches. Chains 0 to 7
# are clocked by clk and chain 8 by ring_clk.
proc next_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|DLL)} $master] && $pin in {A D}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list pass [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set wrong {}
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < 9 && $scan_flops > 0} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend wrong "scan_in\[$chain\]: missing"
    continue
  }
  set want_clock [expr {$chain == 8 ? "ring_clk" : "clk"}]
  set frontier [list [$bterm getNet]]
  set length 0
  set end ""
  while {$frontier ne "" && $end eq ""} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach step [next_nets $net] {
      lassign $step kind value
      switch $kind {
        pass { lappend frontier $value }
        port { set end $value }
        flop {
          if {[dict exists $on_chain [$value getName]]} {
            lappend wrong "chain $chain: [$value getName] already on a chain"
            set frontier {}
            break
          }
          dict set on_chain [$value getName] $chain
          incr length
          if {[clock_root $value] ne $want_clock} {
            lappend wrong "chain $chain: [$value getName] not clocked by $want_clock"
          }
          set frontier [lmap output [$value getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            $output getNet
          }]
          break
        }
      }
    }
  }
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend wrong "chain $chain: ends at '$end' after $length flops"
  }
}
if {$scan_flops == 0} {
  lappend wrong "no scan flops, so none of the 9 chains"
} elseif {[dict size $on_chain] != $scan_flops} {
  lappend wrong "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops on no chain"
}
report floorplan_scan [expr {$wrong eq ""}] \
  "chain lengths [expr {$lengths eq "" ? "none" : $lengths}][expr {$wrong eq "" ? "" : ": [join [lrange $wrong 0 9] {; }]"}]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# An open item under which nothing fails must be removed.
foreach key $pending_keys {
  if {![dict exists $status $key] || [dict get $status $key]} {
    puts "FAIL     $key  listed in $pending_file, but nothing fails under it"
    incr failures
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED, [llength $pending_keys] pending"
