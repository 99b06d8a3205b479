# Congested route guides before each detailed route
#
# An incremental global route, and the one inside repair_antennas, still marks the guides in its
# overflowing cells as congested after -allow_congestion, and the detailed router then stops on
# them (DRT-0352, "Input route guides are congested"). Sourced ahead of an ECO script, this file
# wraps detailed_route: before each call the guides of every net are listed, those marked
# congested are logged (the first 20) and counted, and the net's guides are written again
# unmarked, as -allow_congestion does for a full global route. The overflow is left to the
# detailed router, whose violations the stage reports.

proc unmark_congested_guides {} {
  set block [ord::get_db_block]
  set congested 0
  set nets 0
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[lsearch -index 3 $guides 1] < 0} {
      continue
    }
    incr nets
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box is_congested to_term jumper
      if {$is_congested} {
        incr congested
        if {$congested <= 20} {
          puts "guides: congested guide of [$net getName] on [$layer getName] at\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
  }
  puts "guides: $congested congested guides on $nets nets written again unmarked"
}

if {[info procs detailed_route_marked] eq ""} {
  rename detailed_route detailed_route_marked
  proc detailed_route {args} {
    unmark_congested_guides
    detailed_route_marked {*}$args
  }
}
