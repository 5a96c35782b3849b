# ============================================================================
# wire_shapes.tcl  What extract_parasitics does to a routed database's wires
# ============================================================================
#
#   ODB=routed.odb RCX=rules DEF_DIR=dir openroad -exit -no_init -threads 4 \
#       runs/trial-eco-keep/wire_shapes.tcl
#
# Reads every signal net's wire shapes (paths and vias), runs
# extract_parasitics in the same session, and reads them again. A net whose
# shapes differ is compared as geometry: a shape counts as lost when the
# other side's shapes on its layer do not cover it. Writes DEF_DIR/before.def
# and DEF_DIR/after.def, whose RECT entries (the router's patches) are then
# counted. Nothing is written to the database. Used for
# runs/trial-eco-keep.rst.

foreach name {ODB RCX DEF_DIR} {
  if {![info exists ::env($name)]} { puts "wire_shapes: $name is not set"; exit 1 }
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc shapes_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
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
      lappend shapes [list $layer [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
    }
  }
  return [lsort $shapes]
}

# Pieces of rectangle r not covered by rectangle c.
proc cut {r c} {
  lassign $r x1 y1 x2 y2
  lassign $c a1 b1 a2 b2
  if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} { return [list $r] }
  set out {}
  if {$b1 > $y1} { lappend out [list $x1 $y1 $x2 $b1] }
  if {$b2 < $y2} { lappend out [list $x1 $b2 $x2 $y2] }
  set m1 [expr {max($y1, $b1)}]
  set m2 [expr {min($y2, $b2)}]
  if {$a1 > $x1} { lappend out [list $x1 $m1 $a1 $m2] }
  if {$a2 < $x2} { lappend out [list $a2 $m1 $x2 $m2] }
  return $out
}

# Shapes of a not covered by the shapes of b on the same layer.
proc uncovered {a b} {
  set count 0
  foreach s $a {
    set pieces [list [lrange $s 1 4]]
    foreach o $b {
      if {[lindex $o 0] ne [lindex $s 0]} continue
      set next {}
      foreach p $pieces { lappend next {*}[cut $p [lrange $o 1 4]] }
      set pieces $next
      if {[llength $pieces] == 0} break
    }
    if {[llength $pieces] > 0} { incr count }
  }
  return $count
}

write_def [file join $::env(DEF_DIR) before.def]
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [shapes_of $net]
}
puts "wire_shapes: [dict size $before] signal nets read"

extract_parasitics -ext_model_file $::env(RCX)
write_def [file join $::env(DEF_DIR) after.def]

set differ 0
set lost 0
set added 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set a [dict get $before [$net getName]]
  set b [shapes_of $net]
  if {$a eq $b} continue
  incr differ
  if {[uncovered $a $b] > 0} { incr lost }
  if {[uncovered $b $a] > 0} { incr added }
}
puts "wire_shapes: $differ nets with other shapes after extract_parasitics; $lost of them lost geometry, $added gained geometry"
