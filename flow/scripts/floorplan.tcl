# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# read netlist
read_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $sdc_file

# size core from synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_margin margin_bottom margin_top margin_side
set row_height 0.27
set site_width 0.054
set core_height [expr {floor(($die_height - $margin_bottom - $margin_top) / $row_height) * $row_height}]
# A level whose outline is frozen gives its die width; otherwise the width
# follows from the cell area and the starting utilization.
if {[info exists frozen_die_width]} {
  set core_width [expr {floor(($frozen_die_width - 2 * $margin_side) / $site_width / 4 + 1e-6) * 4 * $site_width}]
} else {
  set core_width [expr {($cell_area + $macro_area) / ($target_utilization * $core_height)}]
  set core_width [expr {ceil($core_width / $site_width / 4) * 4 * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin_side}]
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_side $margin_bottom [expr {$margin_side + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place macros
if {[file exists $root/flow/$level/macros.tcl]} {
  source $root/flow/$level/macros.tcl
}

# insert taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# place pins by side
constrain_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_floorplan
