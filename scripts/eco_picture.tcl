# ============================================================================
# eco_picture.tcl  Layout picture of an ECO's new cells and rerouted nets
# ============================================================================

# ODB=X.odb NETS=NETS.txt CELLS=CELLS.txt PNG=Y.png QT_QPA_PLATFORM=offscreen \
#   openroad -exit -no_init eco_picture.tcl
# NETS and CELLS list one name a line, as OpenDB stores it.

read_db $::env(ODB)

proc names {path} {
  set channel [open $path]
  set out [split [string trim [read $channel]] \n]
  close $channel
  return $out
}

# Glob pattern that matches one name exactly
proc literal {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # Rerouted nets in one highlight group, new cells in another
  foreach name [names $::env(NETS)] {
    select -name [literal $name] -type Net -highlight 1
  }
  foreach name [names $::env(CELLS)] {
    select -name [literal $name] -type Inst -highlight 0
  }

  set width_um [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width_um / 1600.0}] $::env(PNG)
}

gui::show draw_picture false
