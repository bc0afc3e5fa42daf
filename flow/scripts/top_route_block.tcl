# Partitions blocked on M7 for the top's detailed routes
#
# The top routes up to M7, and each partition's abstract blocks M1 to M6
# from 0.54 um inside its outline. The global router blocks M7 over the
# partitions, since a via from there would land in their blocked M6, but
# its gcells at a partition's edge still reach over the outline. The clean
# top's detailed route ended with a short there that no iteration cleared:
# net _0818_ ran on M7 0.6 um inside slice 0's west edge and dropped a via
# into the slice's M6 obstruction. The detailed router therefore gets an
# M7 obstruction over each partition's outline while it runs, and the
# obstructions are taken out again before the database is saved.
#
# The abstract's M5 obstruction reaches the partition's outline, and the
# first M6 track outside it lies 0.096 um away, so a via from that track
# down to M5 puts its M5 landing 0.069 um from the obstruction, under the
# spacing rule. The release 1.1 top's route ended with two such markers
# beside slice 2's pins that no iteration cleared, and rerouting their
# nets put one back in the same place. The router therefore also gets an
# M6 band edge_band wide just outside the north and south sides of every
# partition, where the M6 tracks run along the side, which takes that
# track and leaves the next one, 0.16 um out, whose via lands clear. Pins
# are reached on M5 through the band. On the west and east sides M6 runs
# across the side, and a band there left a marker against the band itself
# where a net reached a pin of slice 2's west side. The route stage asks
# for the band (top_route.tcl); the ECO's routes go without it, because the
# first ECO run with it stopped on signal 11 in the router's pin access
# update at the second route's start, after the band of the first route
# had been taken out of the database.
set edge_band 0.1

proc block_partitions_m7 {block {with_band 0}} {
  global edge_band
  set layer [[ord::get_db_tech] findLayer M7]
  set m6 [[ord::get_db_tech] findLayer M6]
  set band [ord::microns_to_dbu $edge_band]
  set obstructions {}
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr partitions
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      if {$with_band} {
        lappend obstructions [odb::dbObstruction_create $block $m6 $x1 [expr {$y1 - $band}] $x2 $y1]
        lappend obstructions [odb::dbObstruction_create $block $m6 $x1 $y2 $x2 [expr {$y2 + $band}]]
      }
    }
  }
  puts "M7 blocked over $partitions partitions[expr {$with_band ? ", and M6 in a band of $edge_band um along their north and south sides," : ""}] for the detailed route"
  return $obstructions
}

proc unblock_partitions_m7 {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

source [file join [file dirname [info script]] route_markers.tcl]
