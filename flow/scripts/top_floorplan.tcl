# Top floorplan

source [file join [file dirname [info script]] top_setup.tcl]

# read netlist
read_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $sdc_file

# take partition outlines from their abstracts
set db [ord::get_db]
foreach part {expt_slice expt_update} {
  set master [$db findMaster $part]
  set width($part) [ord::dbu_to_microns [$master getWidth]]
  set height($part) [ord::dbu_to_microns [$master getHeight]]
  puts [format "%s abstract %.3f x %.3f um" $part $width($part) $height($part)]
}

# Add up the die from the abstracts. West to east: the update column, a
# channel, two slices with a channel between, a channel and the merge strip.
# South to north: a slice row, the spine and a second slice row.
set row_height 0.27
set site_width 0.054
set core_width [expr {$width(expt_update) + $west_channel + 2 * $width(expt_slice) + 2 * $slice_channel + $strip_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# With the outline frozen, the channel west of the slices takes up the
# difference from the partitions' own widths.
if {[info exists frozen_die_width]} {
  set core_width [expr {floor(($frozen_die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
  set west_channel [expr {$core_width - $width(expt_update) - 2 * $width(expt_slice) - 2 * $slice_channel - $strip_width}]
  puts [format "West channel %.3f um in the frozen outline" $west_channel]
}
set core_height [expr {2 * max($height(expt_slice), $height(expt_update)) + $spine_height}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place partitions
# Origins are kept on the 48 nm pitch of M4 and M5, so that the partitions'
# pins stay on the top's tracks. The south row is placed MX, so that every
# partition's pins face the spine.
set pin_pitch 0.048
set core_top [expr {$core_margin + $core_height}]
set x $core_margin
foreach name $north_row {
  set part_name [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set y [expr {floor(($core_top - $height($part_name)) / $pin_pitch) * $pin_pitch}]
  set x [expr {ceil($x / $pin_pitch) * $pin_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $width($part_name) + ($name eq "u_update" ? $west_channel : $slice_channel)}]
}
set x [expr {$core_margin + $width(expt_update) + $west_channel}]
set y [expr {ceil($core_margin / $pin_pitch) * $pin_pitch}]
foreach name $south_row {
  set x [expr {ceil($x / $pin_pitch) * $pin_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
  set x [expr {$x + $width(expt_slice) + $slice_channel}]
}
foreach name [concat $north_row $south_row] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "%-9s %s at %s" $name [[[ord::get_db_block] findInst $name] getOrient] [inst_box $name]]
}

# report regions
set marks [floorplan_marks]
dict with marks {}
puts [format "Spine from %.2f to %.2f um, %.2f um high" $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}]]
puts [format "South-west region %.2f x %.2f um" [expr {$slice_left - $core_left}] [expr {$spine_bottom - $core_bottom}]]
puts [format "Merge strip %.2f x %.2f um" [expr {$core_right - $strip_left}] [expr {$core_top - $core_bottom}]]

# insert taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# place pins by edge
constrain_top_pins
place_pins -hor_layers [dict get $edge_pin_layers hor] -ver_layers [dict get $edge_pin_layers ver] \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

report_design_area
save_stage 2_floorplan
