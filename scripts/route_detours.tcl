# Route detours of a globally routed database: nets whose route guides (the long sides of the
# guide boxes, summed) exceed 2.5 times the half perimeter of their pins and 500 um, counted for
# clock nets (named clk* or clock_*) and signal nets, and the 26 longest listed.
# Usage: ODB=build/turmerica_bf/5_1_grt.odb openroad -no_init -exit scripts/route_detours.tcl
# A database without guides fails.
read_db $::env(ODB)
set b [ord::get_db_block]
set stats [dict create]
set worst {}
set guides 0
foreach net [$b getNets] {
  set st [$net getSigType]
  if {$st in {POWER GROUND}} continue
  set its [$net getITerms]
  if {[llength $its] < 2} continue
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach it $its { lassign [$it getAvgXY] f x y; set x0 [expr {min($x0,$x)}]; set y0 [expr {min($y0,$y)}]; set x1 [expr {max($x1,$x)}]; set y1 [expr {max($y1,$y)}] }
  set hp [expr {(($x1-$x0)+($y1-$y0))/1000.0}]
  set len 0.0
  foreach g [$net getGuides] { incr guides; set bx [$g getBox]; set len [expr {$len + max([$bx dx],[$bx dy])/1000.0}] }
  set kind [expr {[string match clk* [$net getName]] || [string match clock_* [$net getName]] ? "clock" : "signal"}]
  dict incr stats $kind,n
  if {$hp > 100 && $len > 2.5*$hp && $len > 500} { dict incr stats $kind,detour; lappend worst [list [format %.0f $len] [format %.0f $hp] [$net getName]] }
}
if {$guides == 0} {
  puts "FAIL: no route guides in $::env(ODB)"
  exit 1
}
puts "STATS $stats"
foreach w [lrange [lsort -decreasing -real -index 0 $worst] 0 25] { puts "DETOUR $w" }
