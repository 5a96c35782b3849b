# ============================================================================
# layout_picture.tcl  Layout picture with cells, macros and clock tree
# ============================================================================

# ODB=X.odb PNG=Y.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init layout_picture.tcl

read_db $::env(ODB)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false

  # Clock nets over the placed cells
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # Clock buffers and gates stand out in the selection colour, and the
  # branch buffers and taps placed by script in highlight groups of their own
  select -name "clkbuf*" -type Inst
  select -name "*u_icg*" -type Inst
  select -name "clkbuf_branch_*" -type Inst -highlight 1
  select -name "clkbuf_tap_*" -type Inst -highlight 2

  set width_um [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width_um / 1600.0}] $::env(PNG)
}

gui::show draw_picture false
