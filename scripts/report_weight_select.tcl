# ============================================================================
# report_weight_select.tcl  Weight-select slack per bank
# ============================================================================

# Runs through ORFS's run target with STAGE_ODB set, so that the libraries
# and settings are the flow's. Prints the worst setup slack from each weight
# bank's clock pin at the slow corner, and stops with an error when a bank
# has no timed path.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set missing 0
for {set bank 0} {$bank < 9} {incr bank} {
    set pin [get_pins "u_wstore.g_bank\\\[$bank\\\].u_bank.u_macro/clk"]
    set path [find_timing_paths -from $pin -path_delay max -corner slow]
    if {$path eq ""} {
        puts "weight select: bank $bank has no timed path"
        incr missing
        continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "weight select: bank %d worst slack %.1f ps to %s" $bank [expr {[$path slack] * 1e12}] $endpoint]
}
if {$missing} {
    error "weight select: $missing banks without a timed path"
}
