# ============================================================================
# floorplan_bad.tcl  Placed slice broken five ways for the floorplan check
# ============================================================================

# Run as openroad -no_init -exit tests/cases/floorplan_bad.tcl with
# PLACED_ODB and BAD_ODB set. The floorplan check must then fail on BAD_ODB
# in floorplan_outline, floorplan_frozen, floorplan_macros,
# floorplan_spacing, floorplan_keepout and floorplan_pins, and in
# floorplan_layers when given MAX_ROUTING_LAYER=M9.

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

proc weight_bank {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" &&
        [regexp "\\\[$index\\\\?\\\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no weight bank $index"
}

# Upper west bank mirrored, with its clock pin at the north corner
set bank [weight_bank 1]
set x    [[$bank getBBox] xMin]
set y    [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation $x $y

# Inner west bank 8 um from the outer one
set outer [[weight_bank 0] getBBox]
set bank  [weight_bank 2]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$outer xMax] + 8000}] [[$bank getBBox] yMin]

# A sample port on the north edge
set die [$block getDieArea]
place_pin -pin_name smp_valid -layer M5 \
  -location [list [expr {[$die xMax] / 2000.0}] [expr {[$die yMax] / 1000.0}]] \
  -force_to_die_boundary

# A die two sites wider than the frozen outline
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 432}] [$die yMax]
$block setDieArea $wider

write_db $::env(BAD_ODB)
