# Small flat design for the flat timing check

set out [lindex $argv 0]
set variant [expr {[llength $argv] > 1 ? [lindex $argv 1] : "good"}]
if {$out eq "" || $variant ni {good skew no_rc balance window flow}} {
  puts stderr "usage: tclsh flat_timing_small.tcl OUT \[good|skew|no_rc|balance|window|flow\]"
  exit 2
}

# Clock the update partition four buffers late in the skew variant, and two in the balance variant
set delay_stages [dict get {good 0 skew 4 no_rc 0 balance 2 window 0 flow 0} $variant]

# Clock one slice flop ahead of the slice's root buffer in the window variant
set early_clock [expr {$variant eq "window" ? "clk" : "clk_regs"}]

# Drive the update partition's pin from a weak buffer in the flow variant, so
# that its slow edge there slows its root buffer against its own run
set update_driver [expr {$variant eq "flow" ? "BUFx2_ASAP7_75t_R" : "BUFx12_ASAP7_75t_R"}]

# Escape a name for Verilog and for SPEF
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc spef_name {name} {
  return [string map {\[ \\\[ \] \\\] . \\. / \\/ \$ \\\$ : \\:} $name]
}

# Collect the cells and nets of one module
proc start {module ports} {
  global cells nets current
  set current $module
  set cells($module) {}
  set nets($module) {}
  foreach {port direction} $ports {
    dict set nets($module) $port [list [list port $port $direction]]
  }
}

proc cell {master name connections} {
  global cells nets current
  lappend cells($current) [list $master $name $connections]
  foreach {pin net direction} $connections {
    if {$net ne ""} {
      dict lappend nets($current) $net [list pin "$name:$pin" $direction]
    }
  }
}

proc write_verilog {path modules} {
  global cells nets ports
  file mkdir [file dirname $path]
  set file [open $path w]
  foreach module $modules {
    set names [dict keys $ports($module)]
    puts $file "module $module ([join $names {, }]);"
    dict for {port direction} $ports($module) {
      puts $file " [expr {$direction eq "I" ? "input" : "output"}] $port;"
    }
    dict for {net connections} $nets($module) {
      if {![dict exists $ports($module) $net]} {
        puts $file " wire [verilog_name $net];"
      }
    }
    foreach item $cells($module) {
      lassign $item master name connections
      set pins {}
      foreach {pin net direction} $connections {
        lappend pins ".$pin\([expr {$net eq "" ? "" : [verilog_name $net]}]\)"
      }
      puts $file " $master [verilog_name $name] ([join $pins {, }]);"
    }
    puts $file "endmodule"
    puts $file ""
  }
  close $file
}

# Each net is a star: 10 ohm from the driver to a centre node, 20 ohm on to each load
proc write_spef {path module skip} {
  global nets
  file mkdir [file dirname $path]
  set file [open $path w]
  puts $file "*SPEF \"ieee 1481-1999\""
  puts $file "*DESIGN \"$module\""
  puts $file "*DATE \"\""
  puts $file "*VENDOR \"Minelauva-EXPT\""
  puts $file "*PROGRAM \"flat_timing_small.tcl\""
  puts $file "*VERSION \"1\""
  puts $file "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $file "*DIVIDER /"
  puts $file "*DELIMITER :"
  puts $file "*BUS_DELIMITER \[\]"
  puts $file "*T_UNIT 1 PS"
  puts $file "*C_UNIT 1 FF"
  puts $file "*R_UNIT 1 OHM"
  puts $file "*L_UNIT 1 HENRY"
  puts $file ""
  dict for {net connections} $nets($module) {
    if {[llength $connections] < 2 || $net in $skip} {
      continue
    }
    set nodes {}
    set driver ""
    foreach connection $connections {
      lassign $connection kind node direction
      set node [expr {$kind eq "port" ? [spef_name $node] : "[spef_name [lindex [split $node :] 0]]:[lindex [split $node :] 1]"}]
      if {($kind eq "port" && $direction eq "I") || ($kind eq "pin" && $direction eq "O")} {
        set driver $node
      }
      lappend nodes [list $kind $node $direction]
    }
    set centre "[spef_name $net]:1"
    puts $file "*D_NET [spef_name $net] [expr {0.5 * [llength $nodes] + 1.0}]"
    puts $file "*CONN"
    foreach item $nodes {
      lassign $item kind node direction
      puts $file "[expr {$kind eq "port" ? "*P" : "*I"}] $node $direction"
    }
    puts $file "*CAP"
    set index 0
    puts $file "[incr index] $centre 1.0"
    foreach item $nodes {
      puts $file "[incr index] [lindex $item 1] 0.5"
    }
    puts $file "*RES"
    set index 0
    foreach item $nodes {
      set node [lindex $item 1]
      puts $file "[incr index] [expr {$node eq $driver ? "$node $centre 10" : "$centre $node 20"}]"
    }
    puts $file "*END"
    puts $file ""
  }
  close $file
}

# Toggle flop, its scan input on its own output
proc flop {name clock output} {
  cell SDFHx1_ASAP7_75t_R $name [list CLK $clock I D $output I SE scan_off I SI $output I QN $output O]
}

# Slice: flops on the root buffer and behind a clock gate, which is no sink
set ports(expt_slice) {clk I}
start expt_slice $ports(expt_slice)
cell TIELOx1_ASAP7_75t_R tie_low {L scan_off O}
cell TIEHIx1_ASAP7_75t_R tie_high {H enable O}
cell BUFx4_ASAP7_75t_R clkbuf_root {A clk I Y clk_regs O}
flop {lane_4[120]$_SDFF_PP0_} $early_clock {lane_q[0]}
flop {payload_3[88]$_DFF_P_} clk_regs payload_q
cell ICGx1_ASAP7_75t_R {u_regs.g_word[0].u_gate.u_icg} {CLK clk_regs I ENA enable I SE scan_off I GCLK u_regs.gated_clk O}
flop {u_regs.g_word[0].value[3]$_DFF_P_} u_regs.gated_clk value_q
cell BUFx2_ASAP7_75t_R clkload0 {A clk_regs I Y {} O}
cell BUFx4_ASAP7_75t_R clkbuf_spare {A clk_regs I Y clknet_spare O}

# Update partition
set ports(expt_update) {clk I}
start expt_update $ports(expt_update)
cell TIELOx1_ASAP7_75t_R tie_low {L scan_off O}
cell BUFx4_ASAP7_75t_R clkbuf_root {A clk I Y clk_regs O}
flop {state[0]$_DFF_P_} clk_regs {state_q[0]}
flop {state[1]$_DFF_P_} clk_regs {state_q[1]}
cell BUFx2_ASAP7_75t_R clkload0 {A clk_regs I Y {} O}

# Top: its flops behind two buffers like each partition's driver and root,
# one of them behind a clock gate like the slice's, the update partition
# behind the chain. A strong driver at each partition pin keeps its slew near
# the ideal edge of the partition's own run. The top's BUFx5 sets its mean
# between the update partition's and the slice's, whose clock gate pulls its
# mean late.
set ports(expt_top) {clk I}
start expt_top $ports(expt_top)
cell TIELOx1_ASAP7_75t_R tie_low {L scan_off O}
cell TIEHIx1_ASAP7_75t_R tie_high {H enable O}
cell BUFx4_ASAP7_75t_R clkbuf_0 {A clk I Y clk_top O}
cell BUFx12_ASAP7_75t_R clkbuf_top {A clk_top I Y clk_top_regs O}
cell BUFx5_ASAP7_75t_R clkbuf_regs {A clk_top_regs I Y clk_regs O}
flop {bus_fields[0]$_DFF_P_} clk_regs {bus_q[0]}
flop {bus_fields[1]$_DFF_P_} clk_regs {bus_q[1]}
cell ICGx1_ASAP7_75t_R {u_config.u_gate.u_icg} {CLK clk_regs I ENA enable I SE scan_off I GCLK u_config.gated_clk O}
flop {u_config.value[0]$_DFF_P_} u_config.gated_clk config_q
cell BUFx2_ASAP7_75t_R clkload0 {A clk_regs I Y {} O}
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  cell BUFx12_ASAP7_75t_R clkbuf_$instance [list A clk_top I Y clk_$instance O]
  cell expt_slice $instance [list clk clk_$instance I]
}
set previous clk_top
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  cell BUFx2_ASAP7_75t_R u_update_clock_delay$stage [list A $previous I Y update_clk$stage O]
  set previous update_clk$stage
}
cell $update_driver clkbuf_u_update [list A $previous I Y clk_u_update O]
cell expt_update u_update {clk clk_u_update I}

# Write the levels as the sign-off outputs are laid out. The no_rc variant
# leaves the net of one loaded driver out of the slice's SPEF.
foreach level {expt_slice expt_update expt_top} {
  write_verilog $out/$level/layout/final.v [list $level]
  set skip [expr {$variant eq "no_rc" && $level eq "expt_slice" ? {payload_q} : {}}]
  foreach corner {SS FF} {
    write_spef $out/$level/parasitics/$corner.spef $level $skip
  }
}

# Constraints of the small top
file mkdir $out/constraints
foreach {mode period} {func 1000 shift 10000} {
  set file [open $out/constraints/expt_top_$mode.sdc w]
  puts $file "create_clock -name clk -period $period \[get_ports clk\]"
  puts $file "set_propagated_clock \[all_clocks\]"
  puts $file "set_clock_uncertainty -setup 30 \[all_clocks\]"
  puts $file "set_clock_uncertainty -hold 8 \[all_clocks\]"
  puts $file "set_timing_derate -early 0.95"
  puts $file "set_timing_derate -late 1.05"
  close $file
}
puts "Wrote the small flat design ($variant) to $out"
