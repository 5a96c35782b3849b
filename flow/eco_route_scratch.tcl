# ============================================================================
# eco_route_scratch.tcl  Route of the ECO's changed nets, other wires held
# ============================================================================

# detailed_route cannot hold the wires of a routed block: wire type FIXED and
# dont_touch change nothing, and it moves neighbours and clock trunks. Here
# every net that keeps its wire becomes a special net whose shapes stand as
# special wires, which the router leaves alone, and only the changed nets are
# routed. eco_route.tcl then copies their wires into the patched database.

source $::env(SCRIPTS_DIR)/util.tcl

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------

set scratch $::env(RESULTS_DIR)/$::env(ECO_OUT)_scratch.odb
file delete $scratch

# The design comes in through a DEF. Read from the .odb, the held nets keep
# the guides of the base's global route, and the router stops on them
# (DRT-0218, guide not connected to design).
set def $::env(RESULTS_DIR)/$::env(ECO_OUT)_scratch.def
set patched [odb::dbDatabase_create]
odb::read_db $patched $::env(RESULTS_DIR)/$::env(ECO_IN).odb
odb::write_def [[$patched getChip] getBlock] $def
odb::dbDatabase_destroy $patched

# The liberty tells the global router which clock nets are leaves, which take
# the signal layers.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $def
file delete $def

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

# Pins, one INSTANCE/PIN or port a line, whose nets are routed too: nets
# that earlier runs found in the way or next to new cells, or that DRT-1231
# named
set access {}
if {[env_var_exists_and_non_empty ECO_ACCESS] && [file exists $::env(ECO_ACCESS)]} {
  set channel [open $::env(ECO_ACCESS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      set pin [$block findBTerm $name]
    }
    if {$pin eq "NULL"} {
      error "eco_route_scratch: no pin $name"
    }
    if {[$pin getNet] ne "NULL"} {
      lappend access [[$pin getNet] getName]
    }
  }
  close $channel
}

# Listed nets and those of the pins
set rerouted [dict create]
foreach name [concat $names $access] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_route_scratch: no net $name"
  }
  dict set rerouted $name 1
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# The router takes held wires and cell shapes alike as fixed and reports no
# conflict between them, but the patch places new cells under kept wires,
# and the scan flops have M2 pins and obstructions. A cell whose signal pins
# all lie on rerouted nets is taken as new, and its shapes above M1 are
# filed by layer and tile.
set tile 2000
set cell_shapes [dict create]
proc add_cell_shape {layer x1 y1 x2 y2} {
  upvar #0 cell_shapes cell_shapes tile tile
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      dict lappend cell_shapes "$layer $i $j" [list $x1 $y1 $x2 $y2]
    }
  }
}

# Layers from V1 up
proc above_m1 {layer} {
  expr {[$layer getRoutingLevel] > 1 || ([$layer getType] eq "CUT" && [$layer getName] ne "V0")}
}

# New cells and their shapes
set new_cells 0
foreach inst [$block getInsts] {
  set pins 0
  set changed 1
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr pins
    if {![dict exists $rerouted [$net getName]]} {
      set changed 0
      break
    }
  }
  if {$pins == 0 || !$changed} continue
  incr new_cells
  foreach pin [$inst getITerms] {
    foreach pair [$pin getGeometries] {
      lassign $pair layer rect
      if {[above_m1 $layer]} {
        add_cell_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
  # Obstructions in the master's frame, turned by hand as the Tcl Rect
  # cannot go through dbTransform.
  set origin [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {![above_m1 $layer]} continue
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    switch [$inst getOrient] {
      R0   { }
      MX   { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      MY   { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      R180 {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      default { error "eco_route_scratch: [$inst getName] has orientation [$inst getOrient]" }
    }
    add_cell_shape [$layer getName] [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] \
      [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]
  }
}

# Kept shapes near new cells
set spacing [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set spacing [$layer getName] [$layer getSpacing]
}
proc too_close {layer x1 y1 x2 y2} {
  upvar #0 cell_shapes cell_shapes tile tile spacing spacing
  set gap [dict get $spacing $layer]
  set x1 [expr {$x1 - $gap}]
  set y1 [expr {$y1 - $gap}]
  set x2 [expr {$x2 + $gap}]
  set y2 [expr {$y2 + $gap}]
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      if {![dict exists $cell_shapes "$layer $i $j"]} continue
      foreach box [dict get $cell_shapes "$layer $i $j"] {
        lassign $box a1 b1 a2 b2
        if {$a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
          return 1
        }
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# Shapes of a wire: segments and vias from the path iterator, which skips
# the patches (RECT); those come from the decoder, whose RECT deltas count
# from the last point and are read from the wire's data since getRect takes
# no Tcl arguments.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set box [list box [$decoder getLayer]]
      foreach i {0 1 2 3} origin [list $x $y $x $y] {
        lappend box [expr {$origin + [$wire getData [expr {$index + $i}]]}]
      }
      lappend shapes $box
    }
  }
  return $shapes
}

# The router reads a special box as a centre line and a width, and stops on
# a box of odd size both ways. The router's patches can be such boxes, so
# each of them is laid as two overlapping boxes of even height.
proc hold_box {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] COREWIRE
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 COREWIRE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
  }
}

# Held or rerouted
set held 0
set boxes 0
set close {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {[dict exists $rerouted [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set shapes [wire_shapes $wire]
    set near 0
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        foreach box [$via getBoxes] {
          if {[too_close [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                 [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
            set near 1
          }
        }
      } else {
        lassign $shape - layer x1 y1 x2 y2
        set near [too_close [$layer getName] $x1 $y1 $x2 $y2]
      }
      if {$near} break
    }
    odb::dbWire_destroy $wire
    if {$near} {
      lappend close [$net getName]
      dict set rerouted [$net getName] 1
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        hold_box $swire {*}[lrange $shape 1 end]
      }
    }
    incr boxes [llength [$swire getWires]]
  }
  $net setSpecial
  incr held
}

# One pin of each net that joins the rerouted ones, for the splice and the
# next run
proc add_access {names} {
  upvar #0 block block
  if {![env_var_exists_and_non_empty ECO_ACCESS]} {
    error "eco_route_scratch: ECO_ACCESS is not set, [llength $names] more nets to route: $names"
  }
  set channel [open $::env(ECO_ACCESS) a]
  foreach name [lsort $names] {
    set net [$block findNet $name]
    set pins [lsort [lmap pin [$net getITerms] {$pin getName}]]
    if {[llength $pins] == 0} {
      set pins [lsort [lmap pin [$net getBTerms] {$pin getName}]]
    }
    puts $channel [lindex $pins 0]
  }
  close $channel
}
if {[llength $close]} {
  add_access $close
}
puts "eco_route_scratch: $new_cells new cells, [llength $close] kept nets too close to them: [lsort $close]"
puts "eco_route_scratch: [dict size $rerouted] nets to route ([llength $access] for pins in ECO_ACCESS, [llength $close] next to new cells), $held nets held in $boxes special boxes"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Routing layers as the floorplan set them
source $::env(FASTROUTE_TCL)

# The global router counts the held wires' tracks as free (its resources
# fall by the layer adjustment only), so its guides are a rough start for
# the detailed router, and an overflow must not stop the run.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_scratch_congestion.rpt

set drc_report $::env(REPORTS_DIR)/$::env(ECO_OUT)_scratch_drc.rpt
file delete $drc_report

proc route {iterations} {
  upvar #0 drc_report drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
}

# Held nets with a box within 1 um of a violation between rerouted nets,
# which the router could not mend around the held wires
proc held_near_report {} {
  upvar #0 drc_report drc_report block block
  set dbu [$block getDbUnitsPerMicron]
  set areas {}
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]] {
      lappend areas [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] {expr {round($value * $dbu)}}]
    }
    close $channel
  }
  set names [dict create]
  foreach net [$block getNets] {
    if {![held $net]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach area $areas {
          lassign $area x1 y1 x2 y2
          if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            dict set names [$net getName] 1
          }
        }
      }
    }
  }
  return [dict keys $names]
}

proc held {net} {
  expr {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Held nets among the report's sources
proc held_in_report {} {
  upvar #0 drc_report drc_report block block
  set names [dict create]
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      if {[held [$block findNet $name]]} {
        dict set names $name 1
      }
    }
    close $channel
  }
  return [dict keys $names]
}

# The route runs in two steps. The first ends with iteration 8: by then a
# held wire over a new cell's pin shows as a short that no later iteration
# mends, and the run stops there to route that net too, where the flow's 64
# iterations would go on through stubborn-tiles iterations of over 5 minutes
# each here. Otherwise the route goes on from its own wires to iteration
# 24. Two shorts between rerouted nets beside held wires were still open at
# iteration 25 of 64, after 20 minutes, so the held nets around what is left
# are then routed too. The router's messages are kept for the pin that
# DRT-1231 names.
utl::teeStringBegin
set failed [catch {route 8} message]
if {!$failed && [drt::detailed_route_num_drvs] > 0 && [llength [held_in_report]] == 0} {
  set failed [catch {route 24} message]
}
set messages [utl::teeStringEnd]

# Scratch database
set violations [expr {$failed ? -1 : [drt::detailed_route_num_drvs]}]
if {!$failed && $violations == 0} {
  write_db $scratch
  puts "eco_route_scratch: [dict size $rerouted] nets routed, 0 violations"
  exit
}

# ----------------------------------------------------------------------------
# Held nets in the way
# ----------------------------------------------------------------------------

# Held nets in the report
set blocking [dict create]
foreach name [held_in_report] {
  dict set blocking $name 1
}

# Held nets within four M2 pitches of a pin without access point
set margin [expr {4 * [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getPitch]}]
foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
  set pin [$block findITerm $name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "eco_route_scratch: DRT-1231 names pin $name, not found"
  }
  if {[held [$pin getNet]]} {
    dict set blocking [[$pin getNet] getName] 1
    continue
  }
  set area [$pin getBBox]
  set x1 [expr {[$area xMin] - $margin}]
  set y1 [expr {[$area yMin] - $margin}]
  set x2 [expr {[$area xMax] + $margin}]
  set y2 [expr {[$area yMax] + $margin}]
  foreach net [$block getNets] {
    if {![held $net]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          dict set blocking [$net getName] 1
          break
        }
      }
    }
  }
}

# Next run
if {[dict size $blocking] == 0 && !$failed} {
  foreach name [held_near_report] {
    dict set blocking $name 1
  }
}

set reason [expr {$failed ? $message : "$violations violations"}]
if {[dict size $blocking] == 0} {
  error "eco_route_scratch: routing failed ($reason) and no held net is in the way"
}
add_access [dict keys $blocking]
error "eco_route_scratch: routing failed ($reason); [dict size $blocking] held nets in the way added to $::env(ECO_ACCESS): [lsort [dict keys $blocking]]"
