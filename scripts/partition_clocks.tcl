# Partition clock arrivals of a top database
# CLOCK_DB names the database and CLOCK_SPEF its parasitics, if any; the
# placement estimate is used without them. The partitions' views and the
# constraints are those of the checkout that runs the script.
source [file join [file dirname [info script]] .. flow scripts top_corners.tcl]
set ::clock_tree_built 1

read_corner_libraries $corner_names
read_db $::env(CLOCK_DB)
read_flow_sdc
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner $corner_names {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  puts "Parasitics from $::env(CLOCK_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}
puts "Clock arrivals in $::env(CLOCK_DB)"
report_partition_clocks
