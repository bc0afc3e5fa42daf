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

proc block_partitions_m7 {block} {
  set layer [[ord::get_db_tech] findLayer M7]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstructions [odb::dbObstruction_create $block $layer \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "M7 blocked over [llength $obstructions] partitions for the detailed route"
  return $obstructions
}

proc unblock_partitions_m7 {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

source [file join [file dirname [info script]] route_markers.tcl]
