# Top-level views for chip integration

source [file join $::env(FLOW_ROOT) flow scripts corners.tcl]
source [file join $::env(FLOW_ROOT) flow scripts clock_arcs.tcl]
set corner $::env(VIEW_CORNER)
set view_dir $::env(HANDOFF_DIR)
file mkdir $view_dir

# Take each partition's view of the same corner
set block_libraries [lmap part {expt_slice expt_update} {format %s/build/%s/views/%s_%s.lib $root $part $part $corner}]

# Read one corner alone, because several loaded give the fast view slow delays
read_corner_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# Drop set_driving_cell, which write_timing_model would add to every arc,
# and set_load, which it would add to the chip's own load on the outputs
set sdc_copy_dir $view_dir/sdc_$corner
file mkdir $sdc_copy_dir
foreach file [concat $sdc_file [glob [file dirname $sdc_file]/${level}_common.sdc]] {
  set input [open $file]
  set output [open $sdc_copy_dir/[file tail $file] w]
  foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::clock_tree_built 1
set sdc_file $sdc_copy_dir/[file tail $sdc_file]
read_flow_sdc

# Write the timing model of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
limit_input_slew $view_dir/${level}_$corner.lib 320
puts "Wrote $view_dir/${level}_$corner.lib"
file delete -force $sdc_copy_dir

# Set the clock tree arcs from the registers and SRAMs of every level
# write_timing_model picks the sink by its whole insertion, a partition's
# internal clock tree included, but writes only the arrival at the sink's
# pin, so a partition that held the earliest or latest sink gave the arc of
# its clk pin. The arcs are rewritten from the arrivals at the top's
# registers and at each partition pin plus the arcs of its view, without
# derating as the model is written.
set block_arcs [dict create]
foreach part {expt_slice expt_update} library $block_libraries {
  dict set block_arcs $part clk [read_clock_tree_arcs $library clk]
}
unset_timing_derate
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set changes [set_clock_tree_arcs $view_dir/${level}_$corner.lib [get_full_name $source] \
      [clock_sink_arrivals [get_name $clock] $block_arcs] scripts/handoff.tcl]
    puts "Set $changes of the 4 clock tree arcs of [get_full_name $source] in $view_dir/${level}_$corner.lib"
  }
}

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "Wrote $view_dir/$level.lef"
}
