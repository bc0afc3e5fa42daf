# Top drop estimate

source [file join [file dirname [info script]] top_setup.tcl]
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "4_grid"}]
load_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# set layer resistance
dict for {layer ohms} $layer_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# set partition power
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_power_mw $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $partition_power_mw $master] * 1e-3}]
  }
}
set_power_activity -global -activity 0.2

# feed each rail at its bumps only
# The supply pins become plain wires, and a new pin holds one small box at
# every feed point, because the solver feeds a net over all of its pins.
set voltage 0.7
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set points [bump_points $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set half [ord::microns_to_dbu 0.8]
  foreach point $points {
    lassign [lmap value $point {ord::microns_to_dbu $value}] x y
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "$net_name fed at [llength $points] points"
}

# analyze both rails
file mkdir $report_dir/ir
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $report_dir/ir/$net_name.voltage.csv \
    -enable_em -em_outfile $report_dir/ir/$net_name.current.csv
}
