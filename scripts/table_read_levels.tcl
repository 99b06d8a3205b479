# Logic levels behind a set of registers: from the instances matching PAT, each level takes the
# combinational cells that the previous level drives, and reports their count, median x and how
# many of their inputs come from the set or from elsewhere.
# Usage: PAT='u_engine.u_sector_weight_table.*' ODB=build/turmerica_bf/3_place.odb openroad -no_init -exit scripts/table_read_levels.tcl
read_db $::env(ODB)
set b [ord::get_db_block]
set seed {}
foreach i [$b getInsts] { if {[string match $::env(PAT) [$i getName]]} { lappend seed $i } }
set inset [dict create]; foreach i $seed { dict set inset [$i getName] 0 }
set frontier $seed
for {set lvl 1} {$lvl <= 10} {incr lvl} {
  set next [dict create]
  foreach i $frontier {
    foreach it [$i getITerms] {
      if {![$it isOutputSignal]} continue
      set n [$it getNet]; if {$n eq "NULL"} continue
      foreach s [$n getITerms] {
        if {![$s isInputSignal]} continue
        set si [$s getInst]; set sn [$si getName]
        if {[dict exists $inset $sn] || [dict exists $next $sn]} continue
        if {[[$si getMaster] isBlock] || [[$si getMaster] isSequential]} continue
        dict set next $sn $si
      }
    }
  }
  # keep cells whose every input net is driven from the set or the next level, or from the index/select
  set kept {}
  set stats [dict create]
  foreach {sn si} $next {
    set from_set 0; set other 0
    foreach it [$si getITerms] {
      if {![$it isInputSignal]} continue
      set n [$it getNet]; if {$n eq "NULL"} continue
      set d [$n getFirstOutput]
      if {$d ne "NULL" && ([dict exists $inset [[$d getInst] getName]] || [dict exists $next [[$d getInst] getName]])} { incr from_set } else { incr other }
    }
    dict incr stats "$from_set/$other"
    lassign [$si getLocation] x y
    lappend kept $si
  }
  set xs [lsort -integer [lmap i $kept {expr {[lindex [$i getLocation] 0]/1000}}]]
  puts "LEVEL $lvl cells [llength $kept] xmed [lindex $xs [expr {[llength $xs]/2}]] inputs(from set/other) $stats"
  foreach i $kept { dict set inset [$i getName] $lvl }
  set frontier $kept
  if {[llength $kept] == 0} break
}
