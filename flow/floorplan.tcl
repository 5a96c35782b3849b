# ============================================================================
# floorplan.tcl  Slice outline and macro placement
# ============================================================================

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The flow's own utilization option sets the aspect ratio of the core, and
# the plan sets it for the die, so the outline is rebuilt here from the
# synthesized netlist. A frozen outline (DIE_AREA and CORE_AREA) is kept.
set utilization 0.56
set die_ratio   1.6
set margin      1.08

# The cell area is the synthesized netlist's, before the flow's first
# repairs change it.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db [file join $::env(RESULTS_DIR) 1_synth.odb]
set cell_area  0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDatabase_destroy $synth_db

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# The margin is a whole number of rows, and it puts the pins of the flipped
# banks on the south edge on M4 tracks. 1.2 times it is a whole number of
# sites, so that every row count gives a die of exactly 1.6.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  puts "Floorplan: outline frozen by DIE_AREA and CORE_AREA"
} else {
  set needed [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {int(sqrt($needed / $die_ratio) / $row_height) - 20}]
  while 1 {
    set core_height [expr {$rows * $row_height}]
    set die_height  [expr {$core_height + 2 * $margin}]
    set core_width  [expr {$die_ratio * $die_height - 2 * $margin}]
    if {$core_width * $core_height >= $needed} {
      break
    }
    incr rows
  }
  set die_width [expr {$die_ratio * $die_height}]

  initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site      $::env(PLACE_SITE)
  if {[info exists ::env(MAKE_TRACKS)]} {
    source $::env(MAKE_TRACKS)
  } else {
    make_tracks
  }
}

set core        [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set die         [$block getDieArea]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  [um [$die dx]] [um [$die dy]] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------

# Banks come from generate loops, so the bank number is the first bracketed
# index in the instance name (g_bank[3] in u_wstore.g_bank[3].u_bank.u_macro).
proc find_banks {master_name count} {
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {![regexp {\[(\d+)\\?\]} $name -> index] && ![regexp {bank_?(\d+)} $name -> index]} {
      error "Floorplan: no bank number in $name"
    }
    if {[dict exists $banks $index]} {
      error "Floorplan: bank $index of $master_name found twice"
    }
    dict set banks $index $inst
  }
  if {[dict size $banks] != $count} {
    error "Floorplan: found [dict size $banks] of $count $master_name banks"
  }
  return $banks
}

set weight_banks     [find_banks fakeram7_256x256   9]
set input_banks      [find_banks fakeregfile_128x64 8]
set compressor_banks [find_banks fakeram7_256x32    2]

# Positions count from the core's lower-left corner. place_macro puts the
# pins on the M4 tracks by moving the bank up, which could push it past the
# north edge of the core or onto the bank above, so a bank that moved up is
# placed again one track lower.
proc place_bank {inst x y orientation} {
  set core  [[ord::get_db_block] getCoreArea]
  set pitch [um [[[ord::get_db_tech] findLayer M4] getPitchY]]
  set x [expr {[um [$core xMin]] + $x}]
  set y [expr {[um [$core yMin]] + $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {[um [[$inst getBBox] yMin]] > $y + 0.0005} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch}]] \
      -orientation $orientation
  }
}

# ----------------------------------------------------------------------------
# Weight banks
# ----------------------------------------------------------------------------

# Four columns of two banks at the west and east edges, and bank 8 at the
# south centre. Every read-data edge faces the die's vertical centre. The
# upper banks are turned over (R180 west, MX east) so that their clock pins
# sit at the gap between the rows rather than at the north corners: the
# trial clock trees missed their insertion budget on those pins (up to
# 311 um of clock path from the clk pin; about 227 um turned over).
set master        [[dict get $weight_banks 0] getMaster]
set weight_width  [um [$master getWidth]]
set weight_height [um [$master getHeight]]
set channel       14.0

set west_outer 0.0
set west_inner [expr {$weight_width + $channel}]
set east_inner [expr {$core_width - 2 * $weight_width - $channel}]
set east_outer [expr {$core_width - $weight_width}]
set lower      0.0
set upper      [expr {$core_height - $weight_height}]

if {$upper - $weight_height < $channel} {
  error [format "Floorplan: the weight columns leave a gap of %.3f um, below the %.1f um channel" \
    [expr {$upper - $weight_height}] $channel]
}

# Bank 8 stands just east of the centre line, so that the clk pin enters
# beside it and not under it.
set clock_gap  4.0
set centre     [expr {$core_width / 2.0}]

set weight_plan [list \
  0 $west_outer $lower R180 \
  1 $west_outer $upper R180 \
  2 $west_inner $lower R180 \
  3 $west_inner $upper R180 \
  4 $east_inner $lower MX   \
  5 $east_inner $upper MX   \
  6 $east_outer $lower MX   \
  7 $east_outer $upper MX   \
  8 [expr {$centre + $clock_gap}] $lower MX]

foreach {bank x y orientation} $weight_plan {
  place_bank [dict get $weight_banks $bank] $x $y $orientation
}

# ----------------------------------------------------------------------------
# Input banks
# ----------------------------------------------------------------------------

# Two columns of four, centre-west, pins east. The columns stand a channel
# apart because the western column's pins face the eastern one's back.
set master       [[dict get $input_banks 0] getMaster]
set input_width  [um [$master getWidth]]
set input_height [um [$master getHeight]]

set input_column(0) [expr {$west_inner + $weight_width + $channel}]
set input_column(1) [expr {$input_column(0) + $input_width + $channel}]
set input_bottom    [expr {($core_height - 4 * $input_height) / 2.0}]

dict for {bank inst} $input_banks {
  set x $input_column([expr {$bank / 4}])
  set y [expr {$input_bottom + ($bank % 4) * $input_height}]
  place_bank $inst $x $y MY
}

# ----------------------------------------------------------------------------
# Compressor banks
# ----------------------------------------------------------------------------

# Centre-east, pins west, side by side with a channel between them, so that
# no pin sits on a shared edge (abutted banks left an M4 spacing marker at
# their joint). Where weight bank 8 stands less than a channel to the west,
# the pair moves up to a channel above it, and on to the north edge when the
# room left there is shorter than a channel.
set master            [[dict get $compressor_banks 0] getMaster]
set compressor_width  [um [$master getWidth]]
set compressor_height [um [$master getHeight]]

set x      [expr {$east_inner - $channel - $compressor_width}]
set left   [expr {$x - $channel - $compressor_width}]
set bottom [expr {$core_height / 2.0 - $compressor_height / 2.0}]
# A little more than a channel, because place_bank snaps down to the M4 grid
if {$left - ($centre + $clock_gap + $weight_width) < $channel} {
  set bottom [expr {max($bottom, $weight_height + $channel + 0.1)}]
}
if {$core_height - $bottom - $compressor_height < $channel} {
  set bottom [expr {$core_height - $compressor_height}]
}
dict for {bank inst} $compressor_banks {
  place_bank $inst [expr {$bank == 0 ? $left : $x}] $bottom R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Floorplan: %-44s %-5s x %8.3f y %8.3f" [$inst getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}
