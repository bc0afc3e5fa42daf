# Router markers left in a detailed route's final report; a route that
# leaves any stops the stage, since sign-off's routing check fails on it.
proc route_markers_left {report} {
  if {![file exists $report]} {
    error "The detailed route wrote no report $report"
  }
  set input [open $report]
  set count [regexp -all {violation type} [read $input]]
  close $input
  return $count
}
