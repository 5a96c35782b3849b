# ============================================================================
# eco_patch.tcl  Functional patch placed into the routed base database
# ============================================================================

# Reads the base's final database, applies the cones that flow/eco_cones.py
# wrote (ECO_CONES), sweeps the gates left without loads, hangs the new
# flops on their group's clock net, stitches them into the scan chains,
# repairs the new logic and places the new cells in free sites that no held
# wire crosses, with every base cell where it was. Writes 7_1_patch.odb, the
# chain description and the list of nets whose pins changed
# (7_1_patch_nets.txt), which the routing stage routes, with those that
# only lost pins listed again in 7_1_patch_lost.txt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc

# Names of new cells and nets, unique to each ECO on one database
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pins of each signal net before the patch
proc net_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
  }
  foreach bt [$net getBTerms] {
    lappend pins [$bt getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] [$inst getPlacementStatus]
}

# Cells that had no load before the patch, which the sweep leaves alone
proc unloaded {inst} {
  set outputs 0
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    incr outputs
    set net [$it getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]} { return 0 }
  return [unloaded $inst]
}

set dead_before {}
foreach inst [$block getInsts] {
  if {[sweepable $inst]} {
    lappend dead_before [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Patch procedures
# ----------------------------------------------------------------------------

set new_cells {}
set new_registers {}
set ties 0

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance $name"
  }
  return $inst
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $name"
  }
  return $master
}

# A net of the patch: new, a constant, an input port behind its buffer, a
# base net, or an existing pin's net.
proc eco_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
      return $net
    }
    const {
      set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [eco_master $master] ${::prefix}_tie_$::ties]
      set net [odb::dbNet_create $block ${::prefix}_tie_net_$::ties]
      [$tie findITerm [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
      lappend ::new_cells $tie
      incr ::ties
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        error "eco_patch: no net [lindex $args 0]"
      }
      return $net
    }
    pin {
      lassign $args name pin
      set net [[[eco_find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco_patch: $name/$pin has no net"
      }
      return $net
    }
  }
  error "eco_patch: unknown net kind $kind"
}

# New flops take the scan twin of the synthesised flop, as flow/scan_replace.tcl does.
proc eco_register {name master siblings} {
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
    error "eco_patch: no scan twin for $name ($master)"
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [eco_master SDFH${drive}_$flavour] $name]
  set net [odb::dbNet_create $block "${::prefix}_q_[llength $::new_registers]"]
  [$inst findITerm QN] connect $net
  lappend ::new_cells $inst
  lappend ::new_registers [list $inst $siblings]
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  lappend ::new_cells $inst
}

proc eco_connect {name pin kind args} {
  set it [[eco_find_inst $name] findITerm $pin]
  $it connect [eco_net $kind {*}$args]
}

proc eco_drive {kind args} {
  if {$kind eq "pin"} {
    lassign $args name pin ref_kind
    set it [[eco_find_inst $name] findITerm $pin]
    $it disconnect
    $it connect [eco_net $ref_kind {*}[lrange $args 3 end]]
  } else {
    error "eco_patch: an output port's cone changed ([lindex $args 0]); not handled"
  }
}

source $::env(ECO_CONES)
puts "eco_patch: [llength $new_cells] cells added, [llength $new_registers] of them flops, $ties tie cells"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# A logic cell of the base whose outputs reach no pin and no port is
# removed, until none is left.
set removed {}
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_insts [$inst getName]] && [$inst getName] ni $dead_before && [sweepable $inst]} {
      lappend found $inst
    }
  }
  if {![llength $found]} break
  foreach inst $found {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set nets_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "eco_patch: [llength $removed] cells swept, $nets_removed nets left without pins removed ([llength $dead_before] unloaded cells of the base kept)"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed pins on its nets,
# the cells nearest to the base's logic first.
proc pin_place {it} {
  set inst [$it getInst]
  if {[$inst getPlacementStatus] eq "NONE"} { return {} }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the placed pins on an instance's signal nets, or {}
proc centroid {inst} {
  set xs {}
  set ys {}
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set place [pin_place $other]
      if {[llength $place]} {
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    foreach bt [$net getBTerms] {
      set box [$bt getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set left {}
  set places {}
  foreach inst $unplaced {
    set place [centroid $inst]
    if {[llength $place]} {
      lappend places [list $inst {*}$place]
    } else {
      lappend left $inst
    }
  }
  foreach place $places {
    lassign $place inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco_patch: [llength $unplaced] new cells have no placed neighbour"
}

# ----------------------------------------------------------------------------
# Clock and scan enable
# ----------------------------------------------------------------------------

# A new flop takes the clock net and scan enable net of the nearest flop of
# its own register group (same module, same clock in the synthesised netlist).
proc distance {a b} {
  set pa [$a getLocation]
  set pb [$b getLocation]
  return [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
}

set sinks {}
foreach entry $new_registers {
  lassign $entry inst siblings
  set nearest ""
  foreach name $siblings {
    set sibling [eco_find_inst $name]
    if {$nearest eq "" || [distance $inst $sibling] < [distance $inst $nearest]} {
      set nearest $sibling
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  lappend sinks [list $inst $nearest]
  puts [format "eco_patch: %s clocked by %s as %s, %.1f um from it" [$inst getName] \
    [[[$nearest findITerm CLK] getNet] getName] [$nearest getName] [expr {[distance $inst $nearest] / double($dbu)}]]
}

# The new flops go beside the flop whose clock net they share, so that no
# leaf of the tree is stretched, and the new logic follows them.
foreach entry $sinks {
  lassign $entry inst nearest
  $inst setLocation {*}[$nearest getLocation]
}
set flops [lmap entry $sinks {lindex $entry 0}]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    if {$inst in $flops} continue
    $inst setLocation {*}[centroid $inst]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains as flow/scan_stitch.tcl wrote them for the base
set chains [dict create]
set lengths [dict create]
set channel [open $::env(ECO_BASE_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+) (\d+)$} $line -> chain scan_in scan_out clock length inversions]} {
    dict set lengths $chain [list $scan_in $scan_out $clock]
    dict set chains $chain {}
  } elseif {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $channel

# A new flop goes where it lengthens its chain least: between two flops of a
# chain of its clock, never next to a scan port, since the first flop of a
# chain carries the hold buffers of its scan input. A core chain takes at most two new flops, which keeps the core chains
# within two flops of each other (specification, section 8). Spread one to a
# chain, the ten new clk flops drew scan wires across the die whose slew
# broke the 320 ps limit. A neighbour on another clock net counts as 200 um
# before the new flop and 100 um after it, since the skew between leaf nets
# broke hold on a scan input by 7 ps.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set added [dict create]
foreach entry $sinks {
  lassign $entry inst sibling
  set here [centre [$inst getBBox]]
  set candidates [expr {[lsearch -exact [dict get $chains 8] [$sibling getName]] >= 0 ? {8} : {0 1 2 3 4 5 6 7}}]
  set clock [[$inst findITerm CLK] getNet]
  set best ""
  foreach chain $candidates {
    if {$chain != 8 && [dict exists $added $chain] && [dict get $added $chain] >= 2} continue
    set previous [centre [[$block findBTerm [lindex [dict get $lengths $chain] 0]] getBBox]]
    set previous_clock ""
    set position 0
    foreach name [dict get $chains $chain] {
      set flop [eco_find_inst $name]
      set next [centre [$flop getBBox]]
      set next_clock [[$flop findITerm CLK] getNet]
      set cost [expr {[span $previous $here] + [span $here $next] - [span $previous $next]}]
      if {$previous_clock ne $clock} { set cost [expr {$cost + 200 * $dbu}] }
      if {$next_clock ne $clock} { set cost [expr {$cost + 100 * $dbu}] }
      if {$position > 0 && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $chain $position $flop]
      }
      set previous $next
      set previous_clock $next_clock
      incr position
    }
  }
  lassign $best cost chain position next
  set scan_net [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_net
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $position [$inst getName]]
  dict incr added $chain
  puts [format "eco_patch: %s stitched into chain %d at %d, before %s, cost %.1f um" [$inst getName] $chain $position \
    [$next getName] [expr {$cost / double($dbu)}]]
}

# A scan link of a new flop longer than 40 um gets a buffer halfway, since
# the base flop at either end may not be resized, and a 120 um link from a
# new flop broke the slew limit.
proc scan_link {driver load} {
  set block [ord::get_db_block]
  set from [centre [[$driver getInst] getBBox]]
  set to [centre [[$load getInst] getBBox]]
  if {[span $from $to] < 40 * [$block getDbUnitsPerMicron]} { return }
  set name ${::prefix}_scan_buffer_[llength $::scan_buffers]
  set buffer [odb::dbInst_create $block [eco_master BUFx2_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [$load getNet]
  $load disconnect
  $load connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  lappend ::scan_buffers $buffer
}

set scan_buffers {}
foreach entry $sinks {
  set inst [lindex $entry 0]
  set input [$inst findITerm SI]
  foreach it [[$input getNet] getITerms] {
    if {[$it isOutputSignal]} { scan_link $it $input }
  }
  set output [$inst findITerm QN]
  foreach it [[$output getNet] getITerms] {
    if {[$it getMTerm] ne "NULL" && [[$it getMTerm] getName] eq "SI"} { scan_link $output $it }
  }
}
puts "eco_patch: [llength $scan_buffers] scan links buffered"

set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set channel [open $path w]
puts $channel "# scan_chains.txt  Scan chains of $::env(DESIGN_NAME) in shift order"
puts $channel "# Generated by flow/eco_patch.tcl from the base's chains. Chain lines: chain"
puts $channel "# INDEX SCAN_IN SCAN_OUT CLOCK LENGTH INVERSIONS. Flop lines: flop INDEX"
puts $channel "# POSITION NAME, position 0 next to SCAN_IN."
dict for {chain order} $chains {
  lassign [dict get $lengths $chain] scan_in scan_out clock
  puts $channel "chain $chain $scan_in $scan_out $clock [llength $order] [llength $order]"
}
dict for {chain order} $chains {
  set position 0
  foreach name $order {
    puts $channel "flop $chain $position $name"
    incr position
  }
}
close $channel
puts "eco_patch: chain lengths [lmap {chain order} $chains {llength $order}]"

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The cones come from synthesis without timing repair, and the framing cone
# runs ten gates from smp_valid, which arrives 376 ps into the cycle, to
# u_ibuf.prb. The new cells and nets are repaired on placement estimates
# while every base cell and net is held. A new net that drives a base pin is
# held too, since the resizer stops when it has to buffer in front of a held
# pin (RSZ-3006, on the scan input that a new flop drives). Pin swaps stay
# off, because one that reconnects a held net stops it too (ODB-0373).
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement

# A base net that the patch reads at three gate inputs or more, or at two on
# a path under 150 ps of slack, gets one new buffer next to its driver, which
# takes the new loads. Read directly, a base NAND2x1 drove ten loads at 340 ps of
# slew and put the framing paths 120 ps over the limit, and its cell may not
# be resized. The ring-side nets have several nanoseconds to spare, and a
# buffer there would only add a net to route.
set splits {}
foreach net [$block getNets] {
  if {![dict exists $pins_before [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set loads {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {[$it isOutputSignal]} {
      set driver $it
    } elseif {$inst in $new_cells && ![regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend loads $it
    }
  }
  if {$driver eq "" || [llength $loads] < 2} continue
  set slack [get_property [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
  if {[llength $loads] < 3 && ($slack eq "" || $slack eq "INF" || $slack > 150)} continue
  set name ${::prefix}_split_[llength $splits]
  set buffer [odb::dbInst_create $block [eco_master BUFx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach it $loads {
    $it disconnect
    $it connect $output
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend splits $buffer
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [get_cells -quiet [$inst getName]]
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [dict exists $pins_before [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set base_load 0
    foreach other [$net getITerms] {
      if {[dict exists $base_insts [[$other getInst] getName]]} { set base_load 1 }
    }
    if {!$base_load && [llength [$net getBTerms]] == 0} {
      unset_dont_touch [get_nets -quiet [$net getName]]
    }
  }
}
estimate_parasitics -placement
puts "eco_patch: [llength $splits] base nets read through a new buffer"
puts [format "eco_patch: before repair setup WNS %.1f ps, %d slew misses" [worst_slack -max] [sta::max_slew_violation_count]]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
puts [format "eco_patch: after repair setup WNS %.1f ps, %d slew misses" [worst_slack -max] [sta::max_slew_violation_count]]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Cells that the repair added join the new cells.
foreach inst [$block getInsts] {
  if {![dict exists $base_insts [$inst getName]] && $inst ni $new_cells && [[$inst getMaster] getType] eq "CORE"} {
    lappend new_cells $inst
  }
}
puts "eco_patch: [llength $new_cells] new cells after repair"

# ----------------------------------------------------------------------------
# Nets for routing
# ----------------------------------------------------------------------------

# Every net whose pins changed is routed again: a new net, a base net that
# gained a pin, and a base net that only lost pins to the sweep, whose old
# wire would keep dead ends at the swept cells' pins. Run 6 kept those wires,
# and their ends broke M1 minimum area and, under fill, shorted.
set touched {}
set lost {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  lappend touched $name
  if {[dict exists $pins_before $name]} {
    set gained 0
    foreach pin [net_pins $net] {
      if {$pin ni [dict get $pins_before $name]} { set gained 1 }
    }
    if {!$gained} { lappend lost $name }
  }
}
set rerouted [dict create]
foreach name $touched {
  dict set rerouted $name 1
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Every other net keeps its wire, and the routing stage holds it. A new cell
# under a held M1 or M2 shape has pins that the router cannot reach, or M2
# shapes that break spacing against it: in run 6, 57 of the 70 held nets that
# had to be routed after all had an M2 shape over a new cell. A free site is
# therefore clean when no held M1 or M2 shape comes within the layer's
# spacing of it, and each new cell goes to the nearest run of clean free
# sites (flops first, as their M2 pins and obstructions need it most). Only
# where no clean run lies within reach does a cell take the nearest free
# one. This legaliser replaces detailed_placement here, which knows nothing
# of wires; check_placement then checks the result.
remove_fillers

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Row segments by their lower edge: {x1 x2 orient}
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

# Intervals that a new cell may not overlap, by row: cells that stay, hard
# blockages, and the held shapes widened by their spacing
set blocked [dict create]
proc block_interval {y1 y2 x1 x2} {
  upvar #0 blocked blocked row_ys row_ys row_height row_height
  set first [lsearch -integer -sorted -bisect $row_ys [expr {$y1 - $row_height + 1}]]
  if {$first < 0} { set first 0 }
  for {set i $first} {$i < [llength $row_ys]} {incr i} {
    set y [lindex $row_ys $i]
    if {$y >= $y2} break
    if {$y + $row_height <= $y1} continue
    dict lappend blocked $y [list $x1 $x2]
  }
}
set moving [dict create]
foreach inst $new_cells {
  dict set moving $inst 1
}
foreach inst [$block getInsts] {
  if {[dict exists $moving $inst] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  block_interval [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  block_interval [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
set dirty [dict create]
proc dirty_shape {layer x1 y1 x2 y2} {
  upvar #0 dirty dirty row_ys row_ys row_height row_height clean_layers clean_layers
  set gap [dict get $clean_layers $layer]
  set x1 [expr {$x1 - $gap}]
  set x2 [expr {$x2 + $gap}]
  set y1 [expr {$y1 - $gap}]
  set y2 [expr {$y2 + $gap}]
  set first [lsearch -integer -sorted -bisect $row_ys [expr {$y1 - $row_height + 1}]]
  if {$first < 0} { set first 0 }
  for {set i $first} {$i < [llength $row_ys]} {incr i} {
    set y [lindex $row_ys $i]
    if {$y >= $y2} break
    if {$y + $row_height <= $y1} continue
    dict lappend dirty $y [list $x1 $x2]
  }
}
set clean_layers [dict create]
foreach name {M1 M2} {
  set layer [[ord::get_db_tech] findLayer $name]
  dict set clean_layers $layer [$layer getSpacing]
}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $rerouted [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {![dict exists $clean_layers [$box getTechLayer]]} continue
          dirty_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          incr held_shapes
        }
      } elseif {[dict exists $clean_layers [$shape getTechLayer]]} {
        dirty_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr held_shapes
      }
    }
  }
}

# Sorted, merged intervals
proc merge_intervals {intervals} {
  set out {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x1 x2
    if {[llength $out] && $x1 <= [lindex $out end 1]} {
      if {$x2 > [lindex $out end 1]} { lset out end 1 $x2 }
    } else {
      lappend out [list $x1 $x2]
    }
  }
  return $out
}
foreach y $row_ys {
  set cells [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
  dict set blocked $y [merge_intervals $cells]
  set shapes [expr {[dict exists $dirty $y] ? [dict get $dirty $y] : {}}]
  dict set dirty $y [merge_intervals [concat $cells $shapes]]
}

# Nearest origin for a cell of width w in row y, near x, outside the row's
# intervals, or {} when none lies within reach. Returns {cost x}.
set reach [expr {40 * $dbu}]
proc nearest_in_row {intervals y x w} {
  upvar #0 row_segments row_segments site_width site_width reach reach
  set best {}
  foreach segment [dict get $row_segments $y] {
    lassign $segment s1 s2
    # The window where the cell may go, and the gaps of its intervals
    set w1 [expr {max($s1, $x - $reach)}]
    set w2 [expr {min($s2, $x + $reach + $w)}]
    if {$w2 - $w1 < $w} continue
    set from $w1
    set gaps {}
    set i [lsearch -integer -sorted -index 0 -bisect $intervals $w1]
    if {$i < 0} { set i 0 }
    for {} {$i < [llength $intervals]} {incr i} {
      lassign [lindex $intervals $i] b1 b2
      if {$b2 <= $w1} continue
      if {$b1 >= $w2} break
      if {$b1 > $from} { lappend gaps [list $from $b1] }
      if {$b2 > $from} { set from $b2 }
    }
    if {$from < $w2} { lappend gaps [list $from $w2] }
    foreach gap $gaps {
      lassign $gap g1 g2
      set low [expr {$s1 + (($g1 - $s1 + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$s1 + (($g2 - $w - $s1) / $site_width) * $site_width}]
      if {$high < $low} continue
      set snapped [expr {$s1 + round(double($x - $s1) / $site_width) * $site_width}]
      set at [expr {min(max($snapped, $low), $high)}]
      set cost [expr {abs($at - $x)}]
      if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $at]
      }
    }
  }
  return $best
}

# Nearest place over all rows within reach; kind is dirty (clean sites) or
# blocked (any free sites)
proc nearest_place {kind x y w} {
  upvar #0 row_ys row_ys reach reach
  set table [set ::$kind]
  set best {}
  set centre [lsearch -integer -sorted -bisect $row_ys $y]
  if {$centre < 0} { set centre 0 }
  foreach step {1 -1} start [list $centre [expr {$centre - 1}]] {
    for {set i $start} {$i >= 0 && $i < [llength $row_ys]} {incr i $step} {
      set row_y [lindex $row_ys $i]
      set dy [expr {abs($row_y - $y)}]
      if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} break
      set found [nearest_in_row [dict get $table $row_y] $row_y $x $w]
      if {$found eq ""} continue
      set cost [expr {[lindex $found 0] + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [lindex $found 1] $row_y]
      }
    }
  }
  return $best
}

proc take_interval {kind y x1 x2} {
  upvar #0 $kind table
  dict set table $y [merge_intervals [concat [dict get $table $y] [list [list $x1 $x2]]]]
}

set order [concat \
  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst $new_cells {expr {[regexp {^SDF} [[$inst getMaster] getName]] ? $inst : [continue]}}]] \
  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst $new_cells {expr {[regexp {^SDF} [[$inst getMaster] getName]] ? [continue] : $inst}}]]]
set over_wires {}
set moved 0
foreach inst $order {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set x [$box xMin]
  set y [$box yMin]
  set place [nearest_place dirty $x $y $width]
  if {$place eq ""} {
    set place [nearest_place blocked $x $y $width]
    lappend over_wires [$inst getName]
  }
  if {$place eq ""} {
    error "eco_patch: no free site within [expr {$reach / $dbu}] um of [$inst getName]"
  }
  lassign $place cost at row_y
  set orient ""
  foreach segment [dict get $row_segments $row_y] {
    lassign $segment s1 s2 row_orient
    if {$at >= $s1 && $at + $width <= $s2} { set orient $row_orient }
  }
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if {[$box xMin] != $at || [$box yMin] != $row_y} {
    error "eco_patch: [$inst getName] placed at ([$box xMin], [$box yMin]), not ($at, $row_y)"
  }
  set moved [expr {$moved + $cost}]
  take_interval dirty $row_y $at [expr {$at + $width}]
  take_interval blocked $row_y $at [expr {$at + $width}]
}
puts [format "eco_patch: %d held M1 and M2 shapes; %d new cells in clean sites, %d over held wires (%s), %.1f um moved in all" \
  $held_shapes [expr {[llength $new_cells] - [llength $over_wires]}] [llength $over_wires] [join $over_wires] [expr {$moved / double($dbu)}]]
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

set channel [open [file join $::env(RESULTS_DIR) 7_1_patch_nets.txt] w]
puts $channel [join [lsort $touched] \n]
close $channel
set channel [open [file join $::env(RESULTS_DIR) 7_1_patch_lost.txt] w]
puts $channel [join [lsort $lost] \n]
close $channel
puts "eco_patch: [llength $touched] nets to route, [llength $lost] of them only lost pins to the sweep"

# New and swept cells, for the picture and the sign-off's [frozen] table
set channel [open [file join $::env(RESULTS_DIR) 7_1_patch_cells.txt] w]
puts $channel [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $channel
set channel [open [file join $::env(RESULTS_DIR) 7_1_patch_swept.txt] w]
puts $channel [join [lsort $removed] \n]
close $channel

write_db $::env(RESULTS_DIR)/7_1_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_1_patch.sdc
