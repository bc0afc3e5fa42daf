# Top level settings

# partition views
set partition_levels {expt_slice expt_update}
set block_lefs [lmap part $partition_levels {format %s/build/%s/views/%s.lef $root $part $part}]
set block_libraries [lmap part $partition_levels {format %s/build/%s/views/%s_SS.lib $root $part $part}]

# outline, in um, frozen with the RTL at 433.46 x 214.11
set frozen_die_width 433.458
set core_margin 1.08
set spine_height 12.0
set west_channel 12.0
set slice_channel 6.0
set strip_width 12.0
set macro_halo 1.0

# partitions, west to east within each row
set north_row {u_update u_slice0 u_slice1}
set south_row {u_slice2 u_slice3}

# Key pins reach below the spine into the south-west region, since 123 pins
# at two M4 tracks would take 11.8 um of the 11.9 um spine edge.
set key_pin_reach 8.0

# Pins on the north and south edges use M5 and M7 on every track, because
# the 270 ring and command-link pins must fit over the 12 um channel.
set edge_pin_layers {hor M4 ver {M5 M7}}
set pin_spacing_tracks 1

# routing and placement
set max_routing_layer M7
set place_density 0.55

# Top units by region, found by instance name after synthesis flattens them
set region_members {
  west_spine {key_valid_1* key_data_1* key_tag_1* bus_op* bus_fields* u_response.*}
  south_west {u_ring_node.* u_access.* u_request_fifo.* u_reply_fifo.* u_*reset*sync.*
              cmd_valid_1* cmd_data_1* cmd_credit* cpl_valid* cpl_data* cpl_credit_1* u_cmd_data_gate.*}
  merge_strip {u_merge.* res_*}
}

# supply bumps
# 16 um pads on a 43.2 um grid for each rail, the VSS grid offset from the
# VDD grid by half a pitch in both axes
set bump_pitch 43.2
set bump_pad 16.0
set bump_first {VDD {9.86 9.86} VSS {31.46 31.46}}
set bump_point_step 3.2

# drop estimate
# Sheet resistance in ohm per square and via resistance per cut, as ASAP7's
# extraction gives them. M8 and M9 have none in the platform's LEF.
set layer_resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
# Partition power in mW, from the top's first sign-off run on routed
# partitions (each slice's four SRAMs at 6 mW included)
set partition_power_mw {expt_slice 48.1 expt_update 4.4}
