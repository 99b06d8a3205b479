# Global placement stage of turmerica_bf

source flow/scripts/common.tcl
open_stage 2_pdn.odb

# Fenced placement
# The fences of regions.tcl place the front end, the control side, the envelope filters and the
# map where the plan puts them, but the placer stops with some cells still over the partitions.
global_placement -density $place_density {*}$global_place_options

# Free placement
# The fences are dropped, because repair buffers join no group and the legalizer would have to
# carry every buffer that lands in a fence out of it. A second pass that starts from the fenced
# result then clears the cells off the partitions. The keep-out's placement blockage joins only
# now, because the placer counts a blockage into the area of every fence (GPL-0301).
# The members of the held fences stay where the fenced pass put them.
set held {}
foreach group [[ord::get_db_block] getGroups] {
  if {[$group getName] in $held_fences} {
    foreach inst [$group getInsts] {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
set keepout [[lindex [[ord::get_db_block] getObstructions] 0] getBBox]
odb::dbBlockage_create [ord::get_db_block] [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]

# Strips beside the keep-out
# Left open, the free pass filled the strips with logic of the crossbar and the gain stage, whose
# local nets took the tracks that the wires past the keep-out and the western partitions' pin
# escapes need. The strips are blocked for the free pass only, so that repair can still put its
# buffers there.
set block [ord::get_db_block]
set die [$block getDieArea]
set band_low [$die yMin]
set band_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set strips [list \
  [odb::dbBlockage_create $block [$keepout xMin] $band_low [$keepout xMax] [$keepout yMin]] \
  [odb::dbBlockage_create $block [$keepout xMin] [$keepout yMax] [$keepout xMax] $band_high]]
global_placement -skip_initial_place -density $place_density {*}$free_place_options
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "[llength $held] instances of the held fences kept their place"
global_connect

save_stage 3_1_global_place.odb
