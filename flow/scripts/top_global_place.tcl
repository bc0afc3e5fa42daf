# Top global placement

source [file join [file dirname [info script]] top_setup.tcl]
load_stage 4_grid
set_flow_layers
set_flow_dont_use

# buffer ports
buffer_ports

# assign top units to their regions
# Regions are made here rather than at the floorplan, because the scan swap
# rebuilds every flop and the new instances would not be members.
set block [ord::get_db_block]
set region_boxes [region_boxes]

# Add a cell to a group when it is combinational and drives only members, so
# that each unit takes the logic in front of its named registers.
proc add_fanin {group} {
  set added 1
  while {$added > 0} {
    set added 0
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set candidate [$driver getInst]
          if {![$driver isOutputSignal] || [$candidate getGroup] ne "NULL" || [[$candidate getMaster] isSequential]} {
            continue
          }
          set inside 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
                set inside 0
              }
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set inside 0
            }
          }
          if {$inside} {
            $group addInst $candidate
            incr added
          }
        }
      }
    }
  }
}

foreach {name patterns} $region_members {
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value [dict get $region_boxes $name] {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  set named [llength [$group getInsts]]
  if {$named == 0} {
    error "Region $name has no members"
  }
  add_fanin $group
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set box_area [expr {([ord::dbu_to_microns $x2] - [ord::dbu_to_microns $x1]) * ([ord::dbu_to_microns $y2] - [ord::dbu_to_microns $y1])}]
  puts [format "Region %-12s %4d named cells, %4d with their logic, %6.1f um2 in %7.1f um2 (%.0f%%)" \
    $name $named [llength [$group getInsts]] $area $box_area [expr {100 * $area / $box_area}]]
}

# Keep the north port buffers in the south-west region with their flops.
# Left at the pins, the output buffers sat at the top of the channel and
# their nets ran over the update partition, where only M7 is free.
set south_west [$block findGroup south_west]
set moved 0
foreach port [get_ports {ring_* cmd_* cpl_*}] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $south_west addInst $inst
      incr moved
    }
  }
}
puts "Added $moved north port buffers to the south-west region"

# place pins near their logic
global_placement -skip_io -density $place_density
constrain_top_pins
place_pins -hor_layers [dict get $edge_pin_layers hor] -ver_layers [dict get $edge_pin_layers ver] \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# place cells
# Routability mode is left off, because it reads the partitions' blocked
# layers as overflow and inflated cells until they spilled over the partitions.
global_placement -timing_driven -density $place_density

# Repeaters at the far output pins
# The hand-off Liberty model of the top lumps each output's load at the
# output's last driver, so it can't carry the resistance of a long wire in
# front of the chip's load. With the north outputs' buffers beside their
# flops in the south-west region, 87 to 143 um from their pins, the model
# read clock to out up to 21.6 ps early. Every output whose driver is more
# than output_repeater_reach um from its pin gets a repeater at the pin;
# the long wire is then inside the model, and repair_design below buffers
# it like any other net.
set output_repeater_reach 50.0
set output_repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set output_repeaters 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1 || [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set driver_box [[[lindex $drivers 0] getInst] getBBox]
  set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
  if {$distance <= [ord::microns_to_dbu $output_repeater_reach]} {
    continue
  }
  set inst [odb::dbInst_create $block $output_repeater_master port_repeater_out$output_repeaters]
  set inner [odb::dbNet_create $block port_repeater_out_net$output_repeaters]
  set driver [lindex $drivers 0]
  $driver disconnect
  $driver connect $inner
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $net
  set width [$output_repeater_master getWidth]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr output_repeaters
}
puts "Added $output_repeaters output repeaters at their pins"

estimate_parasitics -placement
report_timing_summary global_place

# repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_timing_summary global_place_repaired

# Drop the regions once the cells are in them, because the legalizer takes
# every region as a fence and would push out the buffers that repair adds.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# connect supplies of new buffers
global_connect

save_stage 5_global_place
