# Partitions, keep-out and map SRAMs of turmerica_bf

# Each partition sits flush in its corner, mirrored so that its signal pins, at the east end of
# its south edge, face the band beside the die centre.
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set part_x [$partition getWidth]
set part_y [$partition getHeight]
set placement [dict create \
  u_fir0 [list 0 [expr {$die_y - $part_y}] R0] \
  u_fir1 [list [expr {$die_x - $part_x}] [expr {$die_y - $part_y}] MY] \
  u_fir2 [list 0 0 MX] \
  u_fir3 [list [expr {$die_x - $part_x}] 0 R180]]
dict for {name spot} $placement {
  lassign $spot x y orientation
  set inst [dict get $partitions $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Band and spine
set band_low [expr {$partition_height}]
set band_high [expr {$die_height - $partition_height}]
set spine_west [expr {$partition_width}]
set spine_east [expr {$die_width - $partition_width}]

# Keep-out
# The sensor keep-out takes its share of the die (4%), 756 um wide by 359 um, centred in the band
# about a third of the way in from the west edge. Its width is a whole number of TopMetal1
# pitches and its edges lie midway between two straps, so that no strap is cut short beside it.
# It holds no cells and no wiring below TopMetal2, so its rows are removed and every layer up to
# TopMetal1 is obstructed. Its placement blockage joins in global placement, once the fences are
# gone.
set keepout_width [expr {round($keepout_width * $dbu / $strap_step) * double($strap_step) / $dbu}]
set keepout_height [expr {round($keepout_fraction * $die_width * $die_height / $keepout_width / $row_height) * $row_height}]
set strap_edge [expr {double($gap_centre - $strap_step / 2) / $dbu}]
set keepout_pitch [expr {double($strap_step) / $dbu}]
set keepout_x [expr {$strap_edge + round(($die_width / 3.0 - $keepout_width / 2.0 - $strap_edge) / $keepout_pitch) * $keepout_pitch}]
set keepout_y [expr {$band_low + round(($band_high - $band_low - $keepout_height) / 2.0 / $row_height) * $row_height}]
set keepout_box [list \
  [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
  [expr {round(($keepout_x + $keepout_width) * $dbu)}] [expr {round(($keepout_y + $keepout_height) * $dbu)}]]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# Rows across the keep-out
# cut_rows only cuts at instances, so the rows are split here. Without rows the keep-out gets no
# cells and no rails. The rows that only touch it are split too, because their outer rail would
# lie half inside it, and pdngen then cuts that rail away under the row's cells.
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $keepout_y2 || [$box yMax] < $keepout_y1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x1 - $row_x1) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {(($keepout_x2 + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_x2 - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}
puts [format "keep-out %.2f x %.2f um at (%.2f, %.2f), centre %.1f%% of the die width in" \
  $keepout_width $keepout_height $keepout_x $keepout_y \
  [expr {100.0 * ($keepout_x + $keepout_width / 2.0) / $die_width}]]

# Map SRAMs
# The two macros sit flush with the east end of the band, one against each partition row, with
# their pins, all on one long edge, facing each other across the band. The map update and its
# BIST engine sit between them.
set grid_x [expr {round($track_pitch_x * $dbu)}]
set grid_y [expr {round($track_pitch_y * $dbu)}]
set sram_x [expr {(($die_x - [$sram getWidth]) / $grid_x) * $grid_x}]
set north_y [expr {((round(($band_high - $macro_edge_gap) * $dbu) - [$sram getHeight]) / $grid_y) * $grid_y}]
set south_y [expr {((round(($band_low + $macro_edge_gap) * $dbu) + $grid_y - 1) / $grid_y) * $grid_y}]
set placement [dict create \
  u_map0 [list $sram_x $north_y R0] \
  u_map1 [list $sram_x $south_y MX]]
dict for {name spot} $placement {
  lassign $spot x y orientation
  set inst [dict get $srams $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
