# ============================================================================
# check_vt.tcl  SLVT share of the standard cells
# ============================================================================

# Shown failing by make checks-selftest, on a copy of the database in build/
# with two cells in five swapped to SLVT (VT_BAD_ODB below).
#
# Run as openroad -exit -no_init check_vt.tcl with ODB set, and VT_LIMIT in
# percent if not the specification's 28. Counted are the placed logic cells,
# tie cells included. Macros, well taps, fill and decap (LEF class CORE
# SPACER) are not cells of the logic and are left out.

proc fail {text} {
  puts "check_vt: FAIL  $text"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database, set ODB to an existing .odb"
}
set limit 28
if {[info exists ::env(VT_LIMIT)]} {
  set limit $::env(VT_LIMIT)
}
if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
  fail "VT_LIMIT '$limit' is not a percentage"
}

if {[catch {read_db $::env(ODB)} message]} {
  fail "can't read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no design"
}

# ----------------------------------------------------------------------------
# Cells counted
# ----------------------------------------------------------------------------

set counted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  lappend counted $inst
}
if {![llength $counted]} {
  fail "no standard cells in $::env(ODB)"
}

# ----------------------------------------------------------------------------
# Test mode: a copy with two cells in five swapped to SLVT
# ----------------------------------------------------------------------------

if {[info exists ::env(VT_BAD_ODB)]} {
  set database [ord::get_db]
  set index 0
  set swapped 0
  foreach inst $counted {
    incr index
    if {$index % 5 >= 2} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast_name]} continue
    set fast [$database findMaster $fast_name]
    if {$fast ne "NULL" && [$inst swapMaster $fast]} {
      incr swapped
    }
  }
  write_db $::env(VT_BAD_ODB)
  puts "check_vt: wrote $::env(VT_BAD_ODB) with $swapped cells swapped to SLVT"
  exit 0
}

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------

set count(SL) 0
set count(L)  0
set count(R)  0
foreach inst $counted {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    fail "cell [$inst getName] of master $name has no ASAP7 threshold suffix"
  }
  incr count($flavour)
}

set total [llength $counted]
set share [expr {100.0 * $count(SL) / $total}]
puts [format "check_vt: %d LVT, %d RVT, %d SLVT of %d cells in %s" \
  $count(L) $count(R) $count(SL) $total $::env(ODB)]
set figure [format "SLVT %.2f%% (%d of %d cells), limit %s%%" $share $count(SL) $total $limit]
if {$share > $limit} {
  fail $figure
}
puts "check_vt: PASS  $figure"
