# ============================================================================
# eco_route.tcl  Splice of the ECO's routed nets into the patch
# ============================================================================

# The nets were routed in eco_route_scratch.tcl with every other wire held.
# Only their wires are copied here; no other wire is touched. No extraction
# runs here: extract_parasitics rewrites every routed wire in memory and
# drops the router's patches (runs/trial-eco-keep.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

# Pins, one INSTANCE/PIN or port a line, whose nets were routed too: nets
# that the scratch runs or the rule check below found in the way or next to
# new cells, or that DRT-1231 named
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
      error "eco_route: no pin $name"
    }
    if {[$pin getNet] ne "NULL"} {
      lappend access [[$pin getNet] getName]
    }
  }
  close $channel
}

# Listed nets and those of the pins
set rerouted [lsort -unique [concat $names $access]]
foreach name $rerouted {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_route: no net $name"
  }
}
set added [expr {[llength $rerouted] - [llength [lsort -unique $names]]}]
puts "eco_route: [llength $rerouted] nets routed again ($added added for pins in ECO_ACCESS), [expr {[llength [$block getNets]] - [llength $rerouted]}] nets keep their wires"

# ----------------------------------------------------------------------------
# Wires before
# ----------------------------------------------------------------------------

# Signature of a wire: its segments and vias, then the router's patches,
# which the path iterator skips. A patch's deltas count from the last point
# and are read from the wire's data, as getRect takes no Tcl arguments.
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
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set box {}
      foreach i {0 1 2 3} origin [list $x $y $x $y] {
        lappend box [expr {$origin + [$wire getData [expr {$index + $i}]]}]
      }
      lappend shapes "patch [[$decoder getLayer] getName] $box"
    }
  }
  return [lsort $shapes]
}

# Signatures of every signal wire
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [wire_signature $net]
}

# ----------------------------------------------------------------------------
# Routed scratch database
# ----------------------------------------------------------------------------

set scratch $::env(RESULTS_DIR)/$::env(ECO_OUT)_scratch.odb
if {![file exists $scratch]} {
  error "eco_route: no routed scratch database $scratch"
}
set source [odb::dbDatabase_create]
odb::read_db $source $scratch
if {[$source getChip] eq "NULL" || [[$source getChip] getBlock] eq "NULL"} {
  error "eco_route: $scratch holds no design"
}
set source_block [[$source getChip] getBlock]

# Scratch route of this very list
set regular {}
foreach net [$source_block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend regular [$net getName]
  }
}
if {[lsort $regular] ne $rerouted} {
  error "eco_route: $scratch routed [llength $regular] nets, not the [llength $rerouted] of this list"
}

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

# Opcode names
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set opcodes [set odb::dbWireDecoder_$name] $name
}

# Layers, vias, pins and rules are found by name; a junction is found by the
# id that the encoder returned for the point or via it refers to. The point
# that the decoder gives after a JUNCTION is the junction's own and opens
# the new path.
proc copy_wire {from to} {
  upvar #0 block block tech tech opcodes opcodes
  set wire [$from getWire]
  if {$wire eq "NULL"} {
    error "eco_route: [$from getName] has no wire in the scratch database"
  }
  if {[$to getWire] ne "NULL"} {
    odb::dbWire_destroy [$to getWire]
  }
  # Raw opcodes 16 and 17 (colour, via colour) with a value carry mask
  # colours, which are not copied.
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) in {16 17} && [$wire getData $i] != 0} {
      error "eco_route: [$from getName] has mask colours, which are not copied"
    }
  }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $to]
  set junctions [dict create]

  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set old [$decoder getJunctionId]
    switch [dict get $opcodes $opcode] {
      PATH - JUNCTION - SHORT - VWIRE {
        set kind [dict get $opcodes $opcode]
        set type [$decoder getWireType]
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        if {$kind ne "PATH"} {
          set value [$decoder getJunctionValue]
          if {![dict exists $junctions $value]} {
            error "eco_route: [$from getName] refers to junction $value, which was not copied"
          }
          set junction [dict get $junctions $value]
        }
        set rule {}
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [layer_rule [$decoder getRule]]
        }
        switch $kind {
          PATH {
            $encoder newPath $layer $type {*}$rule
          }
          SHORT {
            $encoder newPathShort $junction $layer $type {*}$rule
          }
          VWIRE {
            $encoder newPathVirtualWire $junction $layer $type {*}$rule
          }
          JUNCTION {
            set point [$decoder next]
            if {$point == $odb::dbWireDecoder_POINT_EXT} {
              $encoder newPathExt $junction [lindex [$decoder getPoint_ext] 2] $type {*}$rule
            } elseif {$point == $odb::dbWireDecoder_POINT} {
              $encoder newPath $junction $type {*}$rule
            } else {
              error "eco_route: [$from getName] has no point after junction $old"
            }
          }
        }
      }
      POINT {
        lassign [$decoder getPoint] x y
        dict set junctions $old [$encoder addPoint $x $y]
      }
      POINT_EXT {
        # Of the three-argument addPoint forms only the one with the
        # extension takes Tcl integers; the check after the copy would catch
        # the other.
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions $old [$encoder addPoint $x $y $extension]
      }
      VIA {
        dict set junctions $old [$encoder addVia [block_via [$decoder getVia]]]
      }
      TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        if {$via eq "NULL"} {
          error "eco_route: no tech via [[$decoder getTechVia] getName]"
        }
        dict set junctions $old [$encoder addTechVia $via]
      }
      RECT {
        set deltas {}
        foreach i {0 1 2 3} {
          lappend deltas [$wire getData [expr {$old + $i}]]
        }
        $encoder addRect {*}$deltas
      }
      ITERM {
        set pin [$decoder getITerm]
        set inst [$block findInst [[$pin getInst] getName]]
        set copy [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [[$pin getMTerm] getName]]}]
        if {$copy eq "NULL"} {
          error "eco_route: no pin [$pin getName] for [$from getName]"
        }
        $encoder addITerm $copy
      }
      BTERM {
        set copy [$block findBTerm [[$decoder getBTerm] getName]]
        if {$copy eq "NULL"} {
          error "eco_route: no port [[$decoder getBTerm] getName] for [$from getName]"
        }
        $encoder addBTerm $copy
      }
      default {
        error "eco_route: [$from getName] has a [dict get $opcodes $opcode] out of place"
      }
    }
  }
  $encoder end
  $to setWireType [$from getWireType]
}

# The rule of the same non-default rule and layer
proc layer_rule {rule} {
  upvar #0 block block tech tech
  set name [[$rule getNonDefaultRule] getName]
  set ndr [$block findNonDefaultRule $name]
  if {$ndr eq "NULL"} {
    set ndr [$tech findNonDefaultRule $name]
  }
  set layer [$tech findLayer [[$rule getLayer] getName]]
  set copy [expr {$ndr eq "NULL" ? "NULL" : [$ndr getLayerRule $layer]}]
  if {$copy eq "NULL"} {
    error "eco_route: no rule $name on [$layer getName]"
  }
  return $copy
}

# A block via of the same name. The router can make vias of its own, which
# are copied from their parameters.
proc block_via {via} {
  upvar #0 block block tech tech
  set copy [$block findVia [$via getName]]
  if {$copy ne "NULL"} {
    return $copy
  }
  if {![$via hasParams]} {
    error "eco_route: block via [$via getName] has no parameters to copy"
  }
  set params [$via getViaParams]
  $params setBottomLayer [$tech findLayer [[$params getBottomLayer] getName]]
  $params setCutLayer    [$tech findLayer [[$params getCutLayer] getName]]
  $params setTopLayer    [$tech findLayer [[$params getTopLayer] getName]]
  set copy [odb::dbVia_create $block [$via getName]]
  $copy setViaParams $params
  if {[$via getViaGenerateRule] ne "NULL"} {
    $copy setViaGenerateRule [$tech findViaGenerateRule [[$via getViaGenerateRule] getName]]
  }
  puts "eco_route: block via [$via getName] copied"
  return $copy
}

# Copy, checked shape by shape
foreach name $rerouted {
  copy_wire [$source_block findNet $name] [$block findNet $name]
  if {[wire_signature [$block findNet $name]] ne [wire_signature [$source_block findNet $name]]} {
    error "eco_route: the wire of $name differs from the routed one after the copy"
  }
}
odb::dbDatabase_destroy $source

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement
puts "eco_route: check_placement passed"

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
puts "eco_route: every net of two pins or more has a wire, design_is_routed passed"

# ----------------------------------------------------------------------------
# Design rules around new cells
# ----------------------------------------------------------------------------

# The scratch router took kept wires and cells alike as fixed and checked no
# rule between them, yet the patch places new cells under kept wires. The
# rule checker runs on boxes 1 um around the new cells (those whose signal
# pins all lie on rerouted nets), and a kept net in a violation with a new
# cell or a rerouted net is routed in the next scratch run. Violations
# without a kept net are counted only: the router left none, and the checker
# flags some 500 single-net and corner violations of the same kinds on this
# block where the router reported none.
set listed [dict create]
foreach name $rerouted {
  dict set listed $name 1
}

# New cells and boxes 1 um around them
set margin [$block getDbUnitsPerMicron]
set new_cells [dict create]
set areas {}
foreach inst [$block getInsts] {
  set pins 0
  set changed 1
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr pins
    if {![dict exists $listed [$net getName]]} {
      set changed 0
      break
    }
  }
  if {$pins == 0 || !$changed} continue
  dict set new_cells [$inst getName] 1
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Overlapping boxes merged
set merged 1
while {$merged} {
  set merged 0
  set clusters {}
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    set index -1
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] a1 b1 a2 b2
      if {$a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2} {
        set index $i
        break
      }
    }
    if {$index < 0} {
      lappend clusters $area
    } else {
      lset clusters $index [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
      set merged 1
    }
  }
  set areas $clusters
}

# Rule check, box by box
set drc_report $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt
set box_report $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc_box.rpt
set record [open $drc_report w]
set violations 0
set changed_only 0
set kept_only 0
set kept_nets [dict create]
foreach area $areas {
  file delete $box_report
  drt::check_drc -box $area -output_file $box_report
  if {![file exists $box_report]} {
    error "eco_route: the rule checker wrote no report for box $area"
  }
  set channel [open $box_report]
  set text [read $channel]
  close $channel
  puts -nonewline $record $text
  foreach {- sources} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)} $text] {
    incr violations
    set kept {}
    set change 0
    foreach {- kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
      if {$kind eq "inst"} {
        if {[dict exists $new_cells $name]} {
          set change 1
        }
      } elseif {[dict exists $listed $name]} {
        set change 1
      } elseif {[$block findNet $name] ne "NULL" && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
        lappend kept $name
      }
    }
    if {$change && [llength $kept]} {
      foreach name $kept {
        dict set kept_nets $name 1
      }
    } elseif {$change} {
      incr changed_only
    } else {
      incr kept_only
    }
  }
}
close $record
file delete $box_report
puts "eco_route: design rules around [dict size $new_cells] new cells in [llength $areas] boxes: $violations violations, [dict size $kept_nets] kept nets in violation with new cells or rerouted nets, $changed_only violations among rerouted nets and new cells alone, $kept_only among kept nets alone"

# Kept nets in violation, for the next scratch route
if {[dict size $kept_nets]} {
  if {![env_var_exists_and_non_empty ECO_ACCESS]} {
    error "eco_route: ECO_ACCESS is not set, [dict size $kept_nets] kept nets break design rules at new cells or rerouted nets: [lsort [dict keys $kept_nets]]"
  }
  set channel [open $::env(ECO_ACCESS) a]
  foreach name [lsort [dict keys $kept_nets]] {
    set net [$block findNet $name]
    set pins [lsort [lmap pin [$net getITerms] {$pin getName}]]
    if {[llength $pins] == 0} {
      set pins [lsort [lmap pin [$net getBTerms] {$pin getName}]]
    }
    puts $channel [lindex $pins 0]
  }
  close $channel
  error "eco_route: [dict size $kept_nets] kept nets break design rules at new cells or rerouted nets, added to $::env(ECO_ACCESS) for the next scratch route: [lsort [dict keys $kept_nets]]"
}

# Wires that changed: only those of the rerouted nets may
set changed 0
set clocks 0
set clocks_changed 0
set clocks_kept_changed 0
set kept_changed {}
foreach {name shapes} $before {
  set net [$block findNet $name]
  set clock [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
  incr clocks $clock
  if {$net ne "NULL" && [wire_signature $net] eq $shapes} continue
  incr changed
  incr clocks_changed $clock
  if {$clock} {
    puts "eco_route: clock net $name changed its wire"
  }
  if {![dict exists $listed $name]} {
    lappend kept_changed $name
    incr clocks_kept_changed $clock
  }
}
puts "eco_route: $changed nets changed their wires, [llength $kept_changed] of them outside the rerouted nets"
puts "eco_route: $clocks_changed of $clocks clock nets changed their wires, $clocks_kept_changed of them outside the rerouted nets"
if {[llength $kept_changed]} {
  error "eco_route: [llength $kept_changed] nets outside the rerouted nets changed their wires: [lrange $kept_changed 0 19]"
}

set channel [open $::env(RESULTS_DIR)/$::env(ECO_OUT)_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
