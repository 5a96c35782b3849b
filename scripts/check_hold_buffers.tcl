# ============================================================================
# check_hold_buffers.tcl  Hold-buffer area as a share of cell area
# ============================================================================

# Shown failing by make checks-selftest, on a copy of the database in build/
# with hold buffers added up to 12% of the cell area (HOLD_BAD_ODB below).
#
# Run as openroad -exit -no_init check_hold_buffers.tcl with ODB set, and
# HOLD_LIMIT in percent if not the specification's 10. The OpenROAD resizer
# names every buffer that repair_timing inserts for hold hold<N>, in the top
# module, and a later resize keeps the name. A hold buffer is therefore an
# instance named hold followed by digits. The cell area is that of the logic
# cells counted by check_vt.tcl: macros, well taps, fill and decap are left
# out.

proc fail {text} {
  puts "check_hold_buffers: FAIL  $text"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database, set ODB to an existing .odb"
}
set limit 10
if {[info exists ::env(HOLD_LIMIT)]} {
  set limit $::env(HOLD_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0 || $limit > 100} {
  fail "HOLD_LIMIT '$limit' is not a percentage"
}

if {[catch {read_db $::env(ODB)} message]} {
  fail "can't read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Test mode: a copy with hold buffers up to 12% of the cell area
# ----------------------------------------------------------------------------

if {[info exists ::env(HOLD_BAD_ODB)]} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + [area $master]}]
    }
  }
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$buffer eq "NULL"} {
    fail "no BUFx2_ASAP7_75t_L in $::env(ODB)"
  }
  set added 0
  set hold_area 0.0
  while {$hold_area < 0.12 * ($cell_area + $hold_area)} {
    odb::dbInst_create $block $buffer "hold[expr {900000 + $added}]"
    set hold_area [expr {$hold_area + [area $buffer]}]
    incr added
  }
  write_db $::env(HOLD_BAD_ODB)
  puts "check_hold_buffers: wrote $::env(HOLD_BAD_ODB) with $added hold buffers added"
  exit 0
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + [area $master]}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  fail "no standard cells in $::env(ODB)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "hold buffers %.2f%% of cell area (%d cells, %.1f of %.1f um2), limit under %s%%" \
  $share $hold_count $hold_area $cell_area $limit]
if {$share >= $limit} {
  fail "$figure in $::env(ODB)"
}
puts "check_hold_buffers: PASS  $figure in $::env(ODB)"
