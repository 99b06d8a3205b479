# Route guides inside a box of a globally routed database, by net group (a bus's name without its
# index; an unnamed net by its driver's name), with the total.
# Usage: BOX="x1 y1 x2 y2" (um) ODB=build/turmerica_bf/5_1_grt.odb openroad -no_init -exit scripts/junction_guides.tcl
read_db $::env(ODB)
lassign $::env(BOX) X0 Y0 X1 Y1
set c [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set l 0.0
  foreach g [$net getGuides] {
    set bx [$g getBox]
    set cx [expr {([$bx xMin]+[$bx xMax])/2000.0}]; set cy [expr {([$bx yMin]+[$bx yMax])/2000.0}]
    if {$cx < $X0 || $cx >= $X1 || $cy < $Y0 || $cy >= $Y1} continue
    set l [expr {$l + max([$bx dx],[$bx dy])/1000.0}]
  }
  if {$l == 0} continue
  set n [$net getName]
  regsub {\\\[[0-9]+\\\]$} $n "" g
  regsub {\[[0-9]+\]$} $g "" g
  if {[regexp {^(net|_)[0-9]+_?$} $g]} {
    # name by driver
    set d [$net getFirstOutput]
    if {$d ne "NULL"} { set dn [[$d getInst] getName]; regsub {[0-9]+$} $dn "" dn; set g "drv:[string range $dn 0 40]" } else { set g "port" }
  }
  dict set c $g [expr {[dict exists $c $g] ? [dict get $c $g] + $l : $l}]
}
set tot 0; dict for {k v} $c { set tot [expr {$tot+$v}] }
puts "TOTAL [format %.0f $tot]"
foreach {k v} [lrange [lsort -stride 2 -index 1 -real -decreasing $c] 0 59] { puts [format "J %-50s %7.0f" $k $v] }
