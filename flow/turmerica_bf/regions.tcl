# Region guides of turmerica_bf

# Left alone, the placer spreads the top's units over the whole cross. The registers of the
# acquisition front end, of the AXI and register side, of the envelope filters and of the map are
# therefore fenced where their data enter or leave, and their logic follows them. The global
# placer keeps every other cell out of a fence, so each fence is sized to its registers at the
# fence density and no larger. The crossbar, tables, sequencer and recombination stay free and
# fill the band centre, the strips past the keep-out and what the fences leave.

proc fence_members {block patterns} {
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    error "no instance matches $patterns"
  }
  return $members
}

# Read multiplexers of a table: the combinational cells that its registers reach within the given
# number of levels. The table's whole contents leave it on one bus, and the multiplexers narrow it
# to the entries read.
proc read_cone {members levels} {
  set seen [dict create]
  foreach inst $members {
    dict set seen [$inst getName] 1
  }
  set frontier $members
  set cone {}
  for {set level 1} {$level <= $levels} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          set cell [$sink getInst]
          set master [$cell getMaster]
          if {![$sink isInputSignal] || [dict exists $seen [$cell getName]] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          dict set seen [$cell getName] 1
          lappend next $cell
        }
      }
    }
    set cone [concat $cone $next]
    set frontier $next
  }
  return $cone
}

proc members_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

set margin_x [expr {round($core_margin_x * $dbu)}]
set margin_y [expr {round($core_margin_y * $dbu)}]
set band_y1 [expr {round($band_low * $dbu)}]
set band_y2 [expr {round($band_high * $dbu)}]
set spine_x1 [expr {round($spine_west * $dbu)}]
set spine_x2 [expr {round($spine_east * $dbu)}]
set row_y [expr {round($row_height * $dbu)}]
set site_x [expr {round($track_pitch_x * $dbu)}]
set fences [dict create]

# Acquisition, against the west pins over the band's height
set members [fence_members $block $acquisition_units]
set width [expr {[members_area $members] / $fence_density / ($band_y2 - $band_y1)}]
set x2 [expr {min(round($keepout_x * $dbu), $margin_x + int(ceil($width / $site_x)) * $site_x)}]
dict set fences acquisition [list [list $margin_x $band_y1 $x2 $band_y2] $members]

# Control, against the south pins across the spine
set members [fence_members $block $control_units]
set height [expr {[members_area $members] / $fence_density / ($spine_x2 - $spine_x1)}]
set y2 [expr {min($band_y1, $margin_y + int(ceil($height / $row_y)) * $row_y)}]
dict set fences control [list [list $spine_x1 $margin_y $spine_x2 $y2] $members]

# Control and status registers, at the band's end of the southern spine: they drive the
# partitions' coefficient ports, the tables' write bus and the engine's configuration, all of
# which lie in the band or beyond it, and reach the AXI slave over one narrow bus. Placed with
# the AXI slave at the south edge, the coefficient read data of the northern partitions crossed
# the whole band beside the keep-out.
set members [fence_members $block $register_units]
set height [expr {[members_area $members] / $fence_density / ($spine_x2 - $spine_x1)}]
set y1 [expr {max($y2, $band_y1 - int(ceil($height / $row_y)) * $row_y)}]
dict set fences registers [list [list $spine_x1 $y1 $spine_x2 $band_y1] $members]

# Envelope filters, in the north arm of the spine next to the gather
set members [fence_members $block $envelope_units]
set height [expr {[members_area $members] / $fence_density / ($spine_x2 - $spine_x1)}]
set y2 [expr {min($die_y - $margin_y, $band_y2 + int(ceil($height / $row_y)) * $row_y)}]
dict set fences envelope [list [list $spine_x1 $band_y2 $spine_x2 $y2] $members]

# Map update and map BIST, centred between the two map macros
set members [fence_members $block $map_units]
set map_x2 [expr {$die_x - $margin_x}]
set height [expr {[members_area $members] / $fence_density / ($map_x2 - $sram_x)}]
set channel_y1 [expr {$south_y + [$sram getHeight]}]
set height [expr {min($north_y - $channel_y1, int(ceil($height / $row_y)) * $row_y)}]
set y1 [expr {($channel_y1 + $north_y - $height) / 2}]
dict set fences map [list [list $sram_x $y1 $map_x2 [expr {$y1 + $height}]] $members]

# Weight tables, in the band just east of the spine's column: the mode weights, which every MAC
# of the crossbar reads, in its southern half next to the MACs, and the sector weights, which the
# recombination reads, in its northern half. Each takes half the band's height.
set half_band [expr {(($band_y2 - $band_y1) / 2 / $row_y) * $row_y}]
set members [fence_members $block $mode_weight_units]
set width [expr {int(ceil([members_area $members] / $fence_density / $half_band / $site_x)) * $site_x}]
dict set fences mode_weight [list [list $spine_x2 $band_y1 [expr {$spine_x2 + $width}] [expr {$band_y1 + $half_band}]] $members]
set members [fence_members $block $sector_weight_units]
set members [concat $members [read_cone $members $sector_read_levels]]
set width [expr {int(ceil([members_area $members] / $sector_fence_density / $half_band / $site_x)) * $site_x}]
dict set fences sector_weight [list [list $spine_x2 [expr {$band_y2 - $half_band}] [expr {$spine_x2 + $width}] $band_y2] $members]

# Fences
dict for {name fence} $fences {
  lassign $fence box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d instances in (%.2f %.2f) (%.2f %.2f)" $name [llength $members] \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}
