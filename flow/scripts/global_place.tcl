# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_grid
set_flow_layers
set_flow_dont_use
set_flow_padding

place_screen_on

# buffer ports
buffer_ports

# place pins near their logic
global_placement -skip_io -density $place_density
constrain_pins
set pin_spacing {-min_distance 2 -min_distance_in_tracks}
if {[info exists pin_min_distance]} {
  set pin_spacing [list -min_distance $pin_min_distance]
}
place_pins -hor_layers M4 -ver_layers M5 {*}$pin_spacing

# place cells
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_timing_summary global_place

# repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_timing_summary global_place_repaired

# connect supplies of new buffers
place_screen_off
global_connect

save_stage 5_global_place
