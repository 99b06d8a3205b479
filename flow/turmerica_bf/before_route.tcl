# Partition guards and diodes

# Routing guards over the partitions
set tech [ord::get_db_tech]
# The guards reach the die's edge on a partition's outer sides, which have no pins. Left open,
# the gap between guard and die edge carried nets 2 to 4 mm round a partition when the strips
# beside the keep-out were full.
set inset [expr {round($partition_guard_inset * $dbu)}]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] == [$die xMin] ? [$box xMin] : [$box xMin] + $inset}]
  set y1 [expr {[$box yMin] == [$die yMin] ? [$box yMin] : [$box yMin] + $inset}]
  set x2 [expr {[$box xMax] == [$die xMax] ? [$box xMax] : [$box xMax] - $inset}]
  set y2 [expr {[$box yMax] == [$die yMax] ? [$box yMax] : [$box yMax] - $inset}]
  foreach layer $partition_guard_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
}

# Diodes at the partition boundary
# The abstract states no gate or diffusion area, so the antenna check cannot see the gates on
# either side of a partition pin. Each partition input gets a diode beside its pin, and so does
# every top-level gate that a partition output drives.
set diode_count 0
proc place_diode {net x y} {
  global block diode_master core diode_count
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diode_count]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {max($x, [$core xMin])}] [expr {max($y, [$core yMin])}]
  $diode setPlacementStatus PLACED
  incr diode_count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $partition_clock_pin} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [$sink getInst] ne $inst && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [$sink getAvgXY] found x y
          place_diode $net $x $y
        }
      }
    }
  }
}
puts "$diode_count diodes at the partition boundary"

# Overflow iterations
# On the earlier floorplans the top's overflow stayed after 100 iterations of 40 s each. With the
# weight tables held east of the keep-out, five iterations left 867 overflowing cells, 784 of them
# on 16 nets laid straight across the keep-out between the strips, which detailed routing cannot
# take: more iterations make the router's history cost send them round its east end.
set congestion_iterations 40
