# ============================================================================
# scan_replace.tcl  Plain flops replaced by scan flops
# ============================================================================

# OpenROAD's scan_replace fails on this platform, so the swap is made here
# on the database. SDFH has the pins of DFFHQN plus SE and SI, which
# swapMaster does not allow, so each flop is rebuilt under its own name.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Both flops of each reset synchronizer stay plain and off the chains.
set kept_instances {u_rst_sync u_ring_rst_sync}

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flops to replace
# ----------------------------------------------------------------------------

set flops {}
set kept  {}
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
    set owner [lindex [split [$inst getName] .] 0]
    if {$owner in $kept_instances} {
      lappend kept $inst
    } else {
      lappend flops [list $inst SDFH${drive}_$flavour]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend other "[$inst getName] ($master)"
  }
}

# Every other register master (negative edge, asynchronous set or reset,
# latch) would need a scan design of its own.
if {[llength $other]} {
  error "scan_replace: no scan twin for [llength $other] registers: [join [lrange $other 0 9] {, }]"
}
if {[llength $kept] != 4} {
  error "scan_replace: found [llength $kept] reset synchronizer flops, expected 4"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SI takes the flop's own QN until the chains are stitched after global
# placement. A shared tie net instead would pull every flop of the slice
# towards one cell in the placer.
set added_area 0.0
foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no master $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set old_master [$inst getMaster]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets D] eq "NULL" || [dict get $nets CLK] eq "NULL"} {
    error "scan_replace: $name has no D or CLK net"
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]

  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]

  if {$status ni {NONE UNPLACED}} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  $scan setDoNotTouch $dont_touch

  set added_area [expr {$added_area + ([$scan_master getWidth] * [$scan_master getHeight] -
    [$old_master getWidth] * [$old_master getHeight]) / double($dbu * $dbu)}]
}

puts [format "scan_replace: %d flops replaced by scan flops, %d reset synchronizer flops kept, cell area +%.1f um2" \
  [llength $flops] [llength $kept] $added_area]
