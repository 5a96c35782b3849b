# ============================================================================
# pdn.tcl  Power grid of bfc_slice, M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Block grid
# ----------------------------------------------------------------------------

# The chip feeds the slice through bumps on the M9 straps, so M9 carries the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000

# ----------------------------------------------------------------------------
# Chip grid straps
# ----------------------------------------------------------------------------

# The first routed slice dropped 3.03% on VDD (limit 3%) at input bank 2
# with 1.6 um straps every 10 um, and M9 has 0.4 ohm a square, so the
# straps are at the layers' widest (2 um), each rail a strap every 6 um in
# place of 10, which covers two thirds of each layer.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.0 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.0 -offset 2.000

# ----------------------------------------------------------------------------
# Block grid vias
# ----------------------------------------------------------------------------

# The stock via arrays space V6 cuts 34 nm apart, and the rule deck wants
# 45. On V8 they break the GDS wires check. Both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Every SRAM has its supply rails on M4. The block's M5 straps run on over
# the macros, and this grid drops vias from them onto the rails.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
