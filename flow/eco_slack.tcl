# ============================================================================
# eco_slack.tcl  Base nets on paths close to the setup limit
# ============================================================================

# Writes ECO_CRITICAL, the nets of every path of the base's final database
# whose setup slack on its final parasitics is under ECO_SLACK_MARGIN (ps).
# The patch reads no such net: a new load there slowed the path to
# wgt_ready by 14 ps in the first patch that reused base nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set nets [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_SLACK_MARGIN)]
foreach pe $ends {
  foreach pin [[$pe path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL"} {
      dict set nets [$db_net getName] 1
    }
  }
}
set channel [open $::env(ECO_CRITICAL) w]
puts $channel [join [lsort [dict keys $nets]] \n]
close $channel
puts "eco_slack: [dict size $nets] nets on [llength $ends] paths under $::env(ECO_SLACK_MARGIN) ps"
