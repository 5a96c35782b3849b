# ============================================================================
# check_clock.tcl  Clock insertion and skew with macro latencies
# ============================================================================

# Shown failing by make checks-selftest, on a copy of the database in build/
# with ten buffers added ahead of one weight bank's clock pin (CLOCK_BAD_ODB).
#
# Run as openroad -exit -no_init check_clock.tcl once for each corner, with
# ODB, CLOCK_CORNER (ss or ff) and CLOCK_REPORT_DIR set. SDC replaces the
# functional constraints, and SPEF gives extracted parasitics in place of
# estimates from placement.
#
# The arrival at a pin is the mean of its early and late arrivals of the
# rising edge, so that the 5% derates of the constraints cancel. A macro
# counts with its pin arrival plus the latency assumed inside it.

proc fail {text} {
  puts "check_clock: FAIL  $text"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set odb_file [require_env ODB]
if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
set corner [require_env CLOCK_CORNER]
if {$corner ni {ss ff}} {
  fail "CLOCK_CORNER '$corner' is neither ss nor ff"
}
set sdc_file constraints/bfc_slice.func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
if {![file exists $sdc_file]} {
  fail "no constraints $sdc_file"
}
set report_dir [require_env CLOCK_REPORT_DIR]

set insertion_limit 350.0
set skew_limit      80.0

# Latency inside each macro, in ps (estimates)
set inside [dict create \
  fakeram7_256x256   {60 clk} \
  fakeregfile_128x64 {40 {rclk wclk}} \
  fakeram7_256x32    {30 clk}]

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set corner_tag [string toupper $corner]

# The platform's own file list for the corner, in every Vt the flow loads
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach file [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro [dict keys $inside] {
  lappend libraries $platform/lib/NLDM/$macro.lib
}

suppress_message STA 1212
foreach library $libraries {
  if {![file exists $library]} {
    fail "no Liberty file $library"
  }
  if {[catch {read_liberty $library} message]} {
    fail "can't read $library: $message"
  }
}
if {[catch {read_db $odb_file} message]} {
  fail "can't read $odb_file: $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Test mode: a copy with a delay chain ahead of one weight bank
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_BAD_ODB)]} {
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set bank ""
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "fakeram7_256x256"} {
      set bank $instance
      break
    }
  }
  if {$buffer eq "NULL" || $bank eq ""} {
    fail "no BUFx2_ASAP7_75t_L or weight bank in $odb_file"
  }
  set sink [$bank findITerm clk]
  set net [$sink getNet]
  lassign [$bank getLocation] x y
  $sink disconnect
  for {set index 0} {$index < 10} {incr index} {
    set stage [odb::dbInst_create $block $buffer "clock_delay_$index"]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_delay_net_$index"]
    $net setSigType CLOCK
    [$stage findITerm Y] connect $net
  }
  $sink connect $net
  write_db $::env(CLOCK_BAD_ODB)
  puts "check_clock: wrote $::env(CLOCK_BAD_ODB) with 10 buffers ahead of [$bank getName]/clk"
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "can't read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  # A database written after global routing holds its routes
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "no global routes in $odb_file: $message"
  }
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The path iterators below read arrivals that only a timing update makes.
worst_slack -max
worst_slack -min

# A clock port that still drives its sinks directly has no tree.
foreach clock_name {clk ring_clk} {
  set root [$block findBTerm $clock_name]
  if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    fail "no $clock_name port or net in $odb_file"
  }
  set fanout [llength [[$root getNet] getITerms]]
  if {$fanout > 64} {
    fail "$clock_name drives $fanout pins directly, no clock tree in $odb_file"
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising-edge arrival of a clock at a pin in ps, or empty where it has none
proc arrival {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
      if {$name ne $clock_name} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [[sta::find_clock $name] time $edge]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  return [expr {$mean * 1e12}]
}

proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Flops: register clock pins outside the macros
set flops [dict create clk {} ring_clk {}]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $inside [get_property $cell ref_name]]} continue
  set names [clock_of $pin]
  if {[llength $names] != 1 || ![dict exists $flops $names]} {
    lappend unclocked "[get_full_name $pin] ($names)"
    continue
  }
  set time [arrival $pin $names]
  if {$time eq ""} {
    lappend unclocked "[get_full_name $pin] (no arrival)"
    continue
  }
  dict lappend flops $names [list [get_full_name $pin] $time]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] flops without one clock arrival, first [lindex $unclocked 0]"
}

# Macro clock pins
set macros {}
set dbu [$block getDbUnitsPerMicron]
set root_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![dict exists $inside $master]} continue
  lassign [dict get $inside $master] latency pin_names
  foreach pin_name $pin_names {
    set pin [get_pins -quiet "[$instance getName]/$pin_name"]
    if {$pin eq ""} {
      fail "no pin $pin_name on [$instance getName]"
    }
    set time [arrival $pin clk]
    if {$time eq ""} {
      fail "no clk arrival at [$instance getName]/$pin_name"
    }
    set box [[$instance findITerm $pin_name] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $root_x) +
                        abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $root_y)}]
    lappend macros [list [string map {\\ {}} [$instance getName]] $master $pin_name $time $latency \
      [expr {$time + $latency}] $distance]
  }
}
if {![llength $macros]} {
  fail "no macro clock pins in $odb_file"
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set effective(clk) {}
foreach entry [dict get $flops clk] {
  lappend effective(clk) [lindex $entry 1]
}
foreach entry $macros {
  lappend effective(clk) [lindex $entry 5]
}
set effective(ring_clk) {}
foreach entry [dict get $flops ring_clk] {
  lappend effective(ring_clk) [lindex $entry 1]
}

set failed 0
set figures {}
foreach clock_name {clk ring_clk} {
  if {![llength $effective($clock_name)]} {
    fail "no sinks of $clock_name"
  }
  set low  [tcl::mathfunc::min {*}$effective($clock_name)]
  set high [tcl::mathfunc::max {*}$effective($clock_name)]
  set skew [expr {$high - $low}]
  set summary($clock_name) [list [llength $effective($clock_name)] $low $high $skew]
  lappend figures [format "%s insertion %.0f ps, skew %.0f ps (%d sinks)" \
    $clock_name $high $skew [llength $effective($clock_name)]]
  if {$high > $insertion_limit || $skew > $skew_limit} {
    set failed 1
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

file mkdir $report_dir
set report_file [file join $report_dir clock_tree_$corner.rpt]
set report [open $report_file w]
puts $report "Clock tree of bfc_slice at [string toupper $corner]"
puts $report "Generated by scripts/check_clock.tcl; do not edit."
puts $report ""
puts $report "Database     $odb_file"
puts $report "Constraints  $sdc_file"
puts $report "Parasitics   $parasitics"
puts $report ""
puts $report "Arrivals are in ps from the clock port, driven by the constraints' driving"
puts $report "cell, each the mean of its early and late arrival."
puts $report "Macro latencies are the specification's estimates (60, 40 and 30 ps), so"
puts $report "every effective macro arrival, and the insertion and skew that include"
puts $report "them, is an estimate."
puts $report ""
puts $report [format "%-10s %7s %9s %9s %9s %9s" Clock Sinks Earliest Latest Skew Limits]
foreach clock_name {clk ring_clk} {
  lassign $summary($clock_name) count low high skew
  puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9s" $clock_name $count $low $high $skew \
    "[expr {int($insertion_limit)}]/[expr {int($skew_limit)}]"]
}

puts $report ""
puts $report "Macro clock pins, latest effective arrival first"
puts $report ""
puts $report [format "%-40s %-20s %-5s %8s %7s %10s %10s" \
  Instance Master Pin Arrival Inside Effective "From port"]
foreach entry [lsort -real -decreasing -index 5 $macros] {
  puts $report [format "%-40s %-20s %-5s %8.1f %7d %10.1f %8.1f um" {*}$entry]
}

# Flops grouped by the first level of their name, which gives each lane
# group (g_lane[N]) and each unit its own line.
set groups [dict create]
foreach clock_name {clk ring_clk} {
  foreach entry [dict get $flops $clock_name] {
    lassign $entry name time
    set group [lindex [split $name ./] 0]
    if {[llength [split $name ./]] <= 2} {
      set group "(top)"
    }
    dict lappend groups "$clock_name $group" $time
  }
}
puts $report ""
puts $report "Flops by lane group and unit"
puts $report ""
puts $report [format "%-10s %-24s %7s %9s %9s %9s" Clock Group Flops Earliest Mean Latest]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign [statistics [dict get $groups $key]] count low mean high
  puts $report [format "%-10s %-24s %7d %9.1f %9.1f %9.1f" {*}$key $count $low $mean $high]
}
close $report

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set line "[string toupper $corner] [join $figures {; }], limits $insertion_limit/$skew_limit ps, report $report_file"
if {$failed} {
  fail $line
}
puts "check_clock: PASS  $line"
