# Floorplan stage of turmerica_bf

source flow/scripts/common.tcl

# Netlist
foreach lef $lef_files {
  read_lef $lef
}
read_corners
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# Synthesis buffers
remove_buffers

# Scan cells
# scan_replace crashes once the power grid exists, so every flop is swapped here, before the
# die is sized from the cell area.
scan_replace

# Partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    dict set partitions [$inst getName] $inst
  } elseif {$master eq $sram_master && [regexp {^u_engine\.(u_map[01])\.} [$inst getName] -> wrapper]} {
    dict set srams $wrapper $inst
  }
}
if {[lsort [dict keys $partitions]] ne {u_fir0 u_fir1 u_fir2 u_fir3}} {
  error "expected the four partitions, found [dict keys $partitions]"
}
if {[lsort [dict keys $srams]] ne {u_map0 u_map1}} {
  error "expected the two map SRAMs, found [dict keys $srams]"
}
set partition [[dict get $partitions u_fir0] getMaster]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set sram [[dict get $srams u_map0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Die size
# The four partitions fill the corners, so the top's own area is the cross between them. The
# die is the smallest 3:2 rectangle whose cross holds the keep-out, the map SRAMs and the top's
# cells at the target utilization, with a spine no narrower than its minimum. Its width is then
# moved to a value at which the gaps between the supply straps of the mirrored east copies fall
# on those of the west copies, so that one TopMetal1 pattern runs through all four. Of the two
# such widths next to it, the one whose free area gives the nearer utilization is taken.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set sram_area [expr {2 * ($sram_width + 2 * $macro_halo_x) * ($sram_height + 2 * $macro_halo_y)}]
set corner_area [expr {4 * $partition_width * $partition_height}]
set die_height [expr {sqrt(($cell_area / $utilization + $sram_area + $corner_area) / \
  ($aspect_ratio * (1.0 - $keepout_fraction)))}]
set die_width [expr {max($aspect_ratio * $die_height, 2 * $partition_width + $spine_min_width)}]
source flow/turmerica_bf/partition_straps.tcl
lassign [partition_strap_pattern $partition $column_layer] gap_centre strap_step
set grid_x [expr {round($track_pitch_x * $dbu)}]
set width [expr {round($die_width * $dbu / $grid_x) * $grid_x}]
set shift [expr {($width - 2 * $gap_centre) % $strap_step}]
set candidates [list [expr {$width - $shift}] [expr {$width + $strap_step - $shift}]]

# The outline is given by its die width, in settings or for a trial in TOP_DIE_WIDTH, and that
# width must keep the pattern.
if {[info exists ::env(TOP_DIE_WIDTH)] && $::env(TOP_DIE_WIDTH) ne ""} {
  set die_width_given $::env(TOP_DIE_WIDTH)
}
if {[info exists die_width_given]} {
  set width [expr {round($die_width_given * $dbu)}]
  if {($width - 2 * $gap_centre) % $strap_step != 0} {
    error "die width $die_width_given um is off the partitions' TopMetal1 pattern"
  }
  set candidates [list $width]
}
set best_error ""
foreach candidate $candidates {
  if {$candidate < round((2 * $partition_width + $spine_min_width) * $dbu)} {
    continue
  }
  set candidate_width [expr {double($candidate) / $dbu}]
  set candidate_band [expr {round(($candidate_width / $aspect_ratio - 2 * $partition_height) / $row_height) * $row_height}]
  set candidate_height [expr {2 * $partition_height + $candidate_band}]
  set free_area [expr {$candidate_width * $candidate_height * (1.0 - $keepout_fraction) - $sram_area - $corner_area}]
  set error [expr {abs($cell_area / $free_area - $utilization)}]
  puts [format "width candidate %.2f um: utilization %.1f%%" $candidate_width [expr {100.0 * $cell_area / $free_area}]]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set die_width $candidate_width
    set band_height $candidate_band
  }
}
set die_height [expr {2 * $partition_height + $band_height}]
set spine_width [expr {$die_width - 2 * $partition_width}]
puts [format "cell area %.0f um2, partition %.2f x %.2f um" $cell_area $partition_width $partition_height]
puts [format "die %.2f x %.2f um (%.4f), band %.2f um, spine %.2f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $band_height $spine_width]

# The core stops a few microns inside the die, so that the rails and their via stacks keep clear
# of the edge pins. On the north edge it leaves room for the supply taps and their spacing to
# the TopMetal2 straps, which pdngen lays wherever their centre line lies over the core.
set core_margin_top [expr {ceil(($tap_height + $top_wide_spacing + $top_width / 2) / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
    [expr {$die_height - $core_margin_top}]]

# Routing tracks
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get one common grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Tie cells
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

source flow/turmerica_bf/macros.tcl
source flow/turmerica_bf/regions.tcl
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
source flow/turmerica_bf/pins.tcl

report_design_area
save_stage 1_floorplan.odb
