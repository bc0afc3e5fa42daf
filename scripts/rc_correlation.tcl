# Top parasitics against sign-off

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

proc setting {name default} {
  global root
  set value [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  return [file normalize [file join $root $value]]
}

set work [setting RC_WORK build/checks/rc_correlation]
set db [setting RC_DB build/expt_top/6_final.odb]
set flow_spef [setting RC_FLOW_SPEF build/expt_top/6_final.spef]
set preeco_spef [setting RC_PREECO_SPEF build/expt_top/6_final_preeco.spef]
set signoff_spef [setting RC_SIGNOFF_SPEF build/signoff/expt_top/parasitics/SS.spef]
set slice_view [setting RC_SLICE_VIEW build/expt_slice/views/expt_slice_SS.lib]
set update_view [setting RC_UPDATE_VIEW build/expt_update/views/expt_update_SS.lib]
set sdc $root/constraints/expt_top_func.sdc

# Each source of parasitics is timed in an OpenROAD session of its own.
# Sign-off's SS extraction is the reference, the others are the flow's.
set all_sources [list \
  signoff [list spef $signoff_spef "sign-off extraction ([file tail $signoff_spef])"] \
  flow [list spef $flow_spef "flow extraction after the ECO ([file tail $flow_spef])"] \
  preeco [list spef $preeco_spef "flow extraction before the ECO ([file tail $preeco_spef])"] \
  global_route [list estimate -global_routing "estimate_parasitics -global_routing with setRC.tcl"] \
  placement [list estimate -placement "estimate_parasitics -placement with setRC.tcl"] \
  global_route_fitted [list fitted -global_routing "estimate_parasitics -global_routing with the fitted layer RC"] \
  placement_fitted [list fitted -placement "estimate_parasitics -placement with the fitted layer RC"]]
set sources {}
foreach name [expr {[info exists ::env(RC_SOURCES)] ? $::env(RC_SOURCES) : [dict keys $all_sources]}] {
  if {![dict exists $all_sources $name]} {
    puts "FAIL rc_correlation: unknown source $name"
    exit 1
  }
  dict set sources $name [dict get $all_sources $name]
}

# The flow's extraction must agree with sign-off's within this fraction on
# every net, because both run OpenRCX with the kit's rules on one database.
set flow_tolerance 0.01

# Ratios of values below these floors are left out, as rounding dominates them
set wire_delay_floor 0.5
set cap_floor 0.1
set slew_floor 1.0

# Nets that sign-off reads over the repair target of the top's ECO (320 ps
# less 25%) are grouped apart, as they are the ones that a margin must cover.
set slow_slew 240.0

# Bins by routed length (um) and by the layers that carry most of a net
set length_bins {0 10 50 100 200}
set layer_pairs {M1-M3 {M1 M2 M3} M4-M5 {M4 M5} M6-M7 {M6 M7} M8-M9 {M8 M9}}
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

file mkdir $work

if {[info exists ::env(RC_SOURCE)]} {

  # One source of parasitics from here on
  set current $::env(RC_SOURCE)
  lassign [dict get $sources $current] kind argument
  sta::set_thread_count 2
  suppress_msg 1212

  # read SS libraries
  # OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
  # so the when condition of its clock arcs is dropped in a copy of the
  # Liberty. The releases are those that the flow reads.
  source $platform/liberty_suppressions.tcl
  foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib*]
      if {$group eq "SEQ"} {
        set copy $work/liberty/[file tail $library]
        if {![file exists $copy]} {
          file mkdir $work/liberty
          exec awk {/timing_type : combinational/ {arc = NR}
                    /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && NR == arc + 1 {next}
                    {print}} $library > $copy.tmp
          file rename -force $copy.tmp $copy
        }
        set library $copy
      }
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $slice_view
  read_liberty $update_view

  # read layout and constraints
  read_db $db
  set ::clock_tree_built 1
  read_sdc $sdc

  # annotate parasitics
  if {$kind eq "spef"} {
    read_spef $argument
  } else {
    source $platform/setRC.tcl
    if {$kind eq "fitted"} {
      source $work/layer_rc.tcl
    }
    estimate_parasitics $argument
  }
  report_parasitic_annotation

  # record routed length by layer
  # The per-net lines that -verbose prints are kept out of the log.
  if {$current eq "signoff"} {
    utl::redirectFileBegin $work/sources/wire_length.log
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $work/sources/wire_length.txt
    utl::redirectFileEnd
  }

  # measure every signal net of the top
  puts "Measuring nets"
  set scene [sta::cmd_scene]
  set nets [open $work/sources/$current.nets.tsv.tmp w]
  set loads [open $work/sources/$current.loads.tsv.tmp w]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$db_net getName]
    set drivers {}
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend sinks $pin
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      set pin [sta::get_port_pin $port]
      if {[get_property $port direction] eq "input"} {
        lappend drivers $pin
      } elseif {[get_property $port direction] eq "output"} {
        lappend sinks $pin
      }
    }
    if {[llength $drivers] != 1} {
      puts $nets [join [list $name - - [llength $sinks] - - "drivers [llength $drivers]"] \t]
      continue
    }
    set driver [lindex $drivers 0]
    set cell port
    if {![$driver is_top_level_port]} {
      set cell [get_property [$driver instance] ref_name]
    }
    set cap [expr {[$net capacitance $scene max] * 1e15}]
    puts $nets [join [list $name [get_full_name $driver] $cell [llength $sinks] \
      [format %.4f $cap] [format %.3f [get_property $driver slew_max]] ok] \t]
    foreach sink $sinks {
      set delay 0.0
      foreach edge [get_timing_edges -from $driver -to $sink] {
        foreach property {delay_max_rise delay_max_fall} {
          set value [get_property $edge $property]
          if {[string is double -strict $value] && $value > $delay} {
            set delay $value
          }
        }
      }
      puts $loads [join [list $name [get_full_name $sink] \
        [format %.3f [get_property $sink slew_max]] [format %.3f $delay]] \t]
    }
  }
  close $nets
  close $loads
  file rename -force $work/sources/$current.nets.tsv.tmp $work/sources/$current.nets.tsv
  file rename -force $work/sources/$current.loads.tsv.tmp $work/sources/$current.loads.tsv
  puts "SOURCE $current done"
  exit 0
}

# check inputs
if {![dict exists $sources signoff]} {
  puts "FAIL rc_correlation: the signoff source is the reference and must be run"
  exit 1
}
set inputs [list $db $sdc $slice_view $update_view $platform/setRC.tcl $platform/rcx_patterns.rules]
dict for {name spec} $sources {
  if {[lindex $spec 0] eq "spef"} {
    lappend inputs [lindex $spec 1]
  }
}
set missing 0
foreach path $inputs {
  if {![file readable $path]} {
    puts "  missing $path"
    incr missing
  }
}
if {$missing > 0} {
  puts "FAIL rc_correlation: $missing inputs missing"
  exit 1
}
if {[auto_execok openroad] eq ""} {
  puts "FAIL rc_correlation: openroad is not on the PATH"
  exit 1
}

# Time one source of parasitics in a session of its own
proc run_source {name} {
  global sources work
  set log $work/sources/$name.log
  puts "Timing with $name, [lindex [dict get $sources $name] 2], log in [file join [file tail $work] sources $name.log]"
  set ::env(RC_SOURCE) $name
  set status [catch {exec timeout 1800 openroad -exit -no_init -no_splash -threads 2 [info script] > $log 2>@1}]
  unset ::env(RC_SOURCE)
  if {$status != 0 || [catch {exec grep -q "^SOURCE $name done" $log}] || ![file exists $work/sources/$name.nets.tsv]} {
    puts "FAIL rc_correlation: the $name session failed, see $log"
    exit 1
  }
}

# time the extractions and the flow's own estimates
file delete -force $work/sources $work/layer_rc.tcl
file mkdir $work/sources
dict for {name spec} $sources {
  if {[lindex $spec 0] ne "fitted"} {
    run_source $name
  }
}

# Net names are compared without escapes, since SPEF escapes the dots of
# hierarchical names and the database does not.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# read routed length by layer
set lengths {}
set file [open $work/sources/wire_length.txt]
gets $file
while {[gets $file line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  if {[lindex $fields 0] ne "drt:" || [llength $fields] < 4 + [llength $layers]} {
    puts "FAIL rc_correlation: unread line in wire_length.txt: $line"
    exit 1
  }
  set net [plain [lindex $fields 1]]
  set total [lindex $fields 2]
  set vias [lindex $fields 4]
  set by_layer [lrange $fields 5 [expr {4 + [llength $layers]}]]
  set pair none
  set best 0.0
  foreach {label members} $layer_pairs {
    set sum 0.0
    foreach layer $members {
      set sum [expr {$sum + [lindex $by_layer [lsearch $layers $layer]]}]
    }
    if {$sum > $best} {
      set best $sum
      set pair $label
    }
  }
  set bin ">=[lindex $length_bins end]"
  foreach low [lrange $length_bins 0 end-1] high [lrange $length_bins 1 end] {
    if {$total >= $low && $total < $high} {
      set bin "$low-$high"
      break
    }
  }
  dict set lengths $net [list $total $vias $by_layer $pair $bin]
}
close $file
puts "Read routed length of [dict size $lengths] nets"

# Read the nets of a SPEF file: total capacitance (fF), its coupling part,
# total resistance (ohm) and the sorted list of connected pins.
proc read_spef_nets {path} {
  set names {}
  set nets {}
  set section header
  set file [open $path]
  while {[gets $file line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set word [lindex [split $line] 0]
      switch -- $word {
        *NAME_MAP { set section map; continue }
        *PORTS - *POWER_NETS - *GROUND_NETS { set section header; continue }
        *D_NET {
          lassign $line - id total
          set net [plain [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
          set cap [expr {$total * 1000.0}]
          set coupling 0.0
          set resistance 0.0
          set pins {}
          continue
        }
        *CONN { set section conn; continue }
        *CAP { set section cap; continue }
        *RES { set section res; continue }
        *END {
          dict set nets $net [list $cap $coupling $resistance [lsort $pins]]
          set section header
          continue
        }
      }
      if {$section eq "map"} {
        dict set names $word [string range $line [string length $word]+1 end]
        continue
      }
      if {$section eq "conn" && ($word eq "*I" || $word eq "*P")} {
        set node [lindex [split $line] 1]
        set colon [string last : $node]
        if {$colon > 0 && [dict exists $names [string range $node 0 $colon-1]]} {
          set node [dict get $names [string range $node 0 $colon-1]][string range $node $colon end]
        } elseif {[dict exists $names $node]} {
          set node [dict get $names $node]
        }
        lappend pins [plain $node]
      }
      continue
    }
    if {$section eq "cap"} {
      set fields [regexp -inline -all {\S+} $line]
      if {[llength $fields] == 4} {
        set coupling [expr {$coupling + [lindex $fields 3] * 1000.0}]
      }
    } elseif {$section eq "res"} {
      set fields [regexp -inline -all {\S+} $line]
      if {[llength $fields] == 4} {
        set resistance [expr {$resistance + [lindex $fields 3]}]
      }
    }
  }
  close $file
  if {[dict size $nets] == 0} {
    puts "FAIL rc_correlation: no nets read from $path"
    exit 1
  }
  return $nets
}

puts "Reading [file tail $signoff_spef]"
set signoff_nets [read_spef_nets $signoff_spef]
set changed {}
if {[dict exists $sources preeco]} {
  puts "Reading [file tail $preeco_spef]"
  set preeco_nets [read_spef_nets $preeco_spef]
  dict for {net entry} $signoff_nets {
    if {![dict exists $preeco_nets $net] || [lindex [dict get $preeco_nets $net] 3] ne [lindex $entry 3]} {
      dict set changed $net 1
    }
  }
  puts "[dict size $changed] nets were added or reconnected by the ECO"
}

proc ratio {numerator denominator floor} {
  if {$numerator < $floor || $denominator < $floor} {
    return ""
  }
  return [expr {double($numerator) / $denominator}]
}

# Return count, median, 90th percentile and maximum, by nearest rank
proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 - - -]
  }
  set sorted [lsort -real $values]
  set median [lindex $sorted [expr {int(ceil(0.5 * $count)) - 1}]]
  set p90 [lindex $sorted [expr {int(ceil(0.9 * $count)) - 1}]]
  return [list $count [format %.3f $median] [format %.3f $p90] [format %.3f [lindex $sorted end]]]
}

# Solve the normal equations of a least-squares fit by Gaussian elimination
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set line $column} {$line < $size} {incr line} {
      if {abs([lindex $matrix $line $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $line
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} {
      error "singular fit at column $column"
    }
    foreach name {matrix vector} {
      set swap [lindex [set $name] $column]
      lset $name $column [lindex [set $name] $pivot]
      lset $name $pivot $swap
    }
    for {set line 0} {$line < $size} {incr line} {
      if {$line == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $line $column] / [lindex $matrix $column $column]}]
      for {set index $column} {$index < $size} {incr index} {
        lset matrix $line $index [expr {[lindex $matrix $line $index] - $factor * [lindex $matrix $column $index]}]
      }
      lset vector $line [expr {[lindex $vector $line] - $factor * [lindex $vector $column]}]
    }
  }
  set solution {}
  for {set line 0} {$line < $size} {incr line} {
    lappend solution [expr {[lindex $vector $line] / [lindex $matrix $line $line]}]
  }
  return $solution
}

# report to the terminal and to a file
set report [open $work/rc_correlation.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# layer RC of the flow and of the extraction rules
# set_layer_rc takes kohm and fF per um, and the rules' RESOVER tables give
# kohm per um at zero spacing. Both are shown here in ohm and fF per um.
set file [open $platform/setRC.tcl]
set flow_rc_text [read $file]
close $file
foreach {- layer resistance capacitance} [regexp -all -inline \
    {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $flow_rc_text] {
  set flow_rc($layer) [list [expr {$resistance * 1000.0}] $capacitance]
}
foreach {- via resistance} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $flow_rc_text] {
  set flow_via($via) [expr {$resistance * 1000.0}]
}
set file [open $platform/rcx_patterns.rules]
set lines [split [read $file] \n]
close $file
foreach index [lsearch -all -regexp $lines {^Metal \d+ RESOVER 0$}] {
  set layer M[lindex [lindex $lines $index] 1]
  set rules_r($layer) [expr {[lindex [lindex $lines [expr {$index + 2}]] 3] * 1000.0}]
}
if {[array size flow_rc] == 0 || [array size rules_r] == 0} {
  puts "FAIL rc_correlation: no layer RC read from setRC.tcl or rcx_patterns.rules"
  exit 1
}

# pick the layers to fit
# Layers with under 1% of the wire are left out of the fit.
set routed [lmap layer $layers {expr 0.0}]
dict for {net entry} $lengths {
  set routed [lmap sum $routed length [lindex $entry 2] {expr {$sum + $length}}]
}
set all_wire [tcl::mathop::+ {*}$routed]
set fitted {}
foreach layer $layers sum $routed {
  if {$sum >= 0.01 * $all_wire} {
    lappend fitted $layer
  }
}

# fit sign-off's wire RC to the routed length on each layer
# Resistance gets a term for each via as well. Capacitance gets none,
# because a via adds next to nothing and a free term came out negative.
set samples {}
dict for {net entry} $lengths {
  lassign $entry total vias by_layer
  if {$total <= 0 || ![dict exists $signoff_nets $net]} {
    continue
  }
  set terms [lmap layer $fitted {lindex $by_layer [lsearch $layers $layer]}]
  lassign [dict get $signoff_nets $net] cap - resistance
  lappend samples [list $total [list cap $terms res [concat $terms $vias]] [list cap $cap res $resistance]]
}
foreach quantity {cap res} {
  set size [expr {[llength $fitted] + ($quantity eq "res")}]
  set normal [lrepeat $size [lrepeat $size 0.0]]
  set target [lrepeat $size 0.0]
  foreach sample $samples {
    set terms [dict get [lindex $sample 1] $quantity]
    set measured [dict get [lindex $sample 2] $quantity]
    for {set line 0} {$line < $size} {incr line} {
      for {set column 0} {$column < $size} {incr column} {
        lset normal $line $column [expr {[lindex $normal $line $column] + [lindex $terms $line] * [lindex $terms $column]}]
      }
      lset target $line [expr {[lindex $target $line] + [lindex $terms $line] * $measured}]
    }
  }
  if {[catch {solve $normal $target} fit($quantity)]} {
    puts "FAIL rc_correlation: the $quantity fit failed: $fit($quantity)"
    exit 1
  }

  # compare the fit with each net of 10 um or more
  set residual($quantity) {}
  foreach sample $samples {
    if {[lindex $sample 0] < 10} {
      continue
    }
    set terms [dict get [lindex $sample 1] $quantity]
    set predicted [tcl::mathop::+ {*}[lmap term $terms weight $fit($quantity) {expr {$term * $weight}}]]
    if {$predicted > 0} {
      lappend residual($quantity) [expr {[dict get [lindex $sample 2] $quantity] / $predicted}]
    }
  }
}

# table of layer RC
say ""
say "Wire RC by layer: setRC.tcl, the extraction rules and a fit to sign-off's SPEF over [llength $samples] routed nets"
set layout "%-6s %10s %10s %10s %10s %8s %10s %10s %8s"
say [format $layout Layer "Wire" "R setRC" "R rules" "R fit" "R scale" "C setRC" "C fit" "C scale"]
say [format $layout "" "(um)" "(ohm/um)" "(ohm/um)" "(ohm/um)" "" "(fF/um)" "(fF/um)" ""]
foreach layer $fitted res [lrange $fit(res) 0 end-1] cap $fit(cap) {
  lassign $flow_rc($layer) flow_r flow_c
  say [format $layout $layer [format %.0f [lindex $routed [lsearch $layers $layer]]] [format %.2f $flow_r] \
    [format %.2f $rules_r($layer)] [format %.2f $res] [format %.3f [expr {$res / $flow_r}]] \
    [format %.4f $flow_c] [format %.4f $cap] [format %.3f [expr {$cap / $flow_c}]]]
}
say [format "Per via: fit %.2f ohm, setRC.tcl %s ohm (V1 to V8)" [lindex $fit(res) end] \
  [join [lmap via [lsort [array names flow_via]] {format %.1f $flow_via($via)}] /]]
foreach quantity {cap res} label {capacitance resistance} {
  set sorted [lsort -real $residual($quantity)]
  set count [llength $sorted]
  say [format "Sign-off over fitted %s, %d nets of 10 um or more: p10 %.3f, median %.3f, p90 %.3f, max %.3f" \
    $label $count [lindex $sorted [expr {int(ceil(0.1 * $count)) - 1}]] \
    [lindex $sorted [expr {int(ceil(0.5 * $count)) - 1}]] [lindex $sorted [expr {int(ceil(0.9 * $count)) - 1}]] \
    [lindex $sorted end]]
}
set unfitted {}
foreach layer $layers {
  if {$layer ni $fitted} {
    lappend unfitted $layer
  }
}
say "Left out of the fit (under 1% of the wire): [join $unfitted {, }]"

# write the fitted layer RC
# Only capacitance takes the fit. Resistance stays that of setRC.tcl, because
# the rules' lower values took the estimated wire delay further below
# sign-off's on long nets. The signal wire capacitance for placement is the
# fit's average weighted by the routed length.
set weighted_c 0.0
set fitted_wire 0.0
set text "# Layer RC fitted to sign-off's extraction by scripts/rc_correlation.tcl\n"
foreach layer $fitted cap $fit(cap) {
  set length [lindex $routed [lsearch $layers $layer]]
  set weighted_c [expr {$weighted_c + $length * $cap}]
  set fitted_wire [expr {$fitted_wire + $length}]
  append text [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n" $layer \
    [expr {[lindex $flow_rc($layer) 0] / 1000.0}] $cap]
}
if {![regexp {set_wire_rc -signal -resistance (\S+)} $flow_rc_text -> signal_r]} {
  puts "FAIL rc_correlation: no signal wire RC in setRC.tcl"
  exit 1
}
append text [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E\n" $signal_r [expr {$weighted_c / $fitted_wire}]]
set file [open $work/layer_rc.tcl w]
puts -nonewline $file $text
close $file
say ""
say "Fitted layer RC, in [file join [file tail $work] layer_rc.tcl]:"
foreach line [split [string trimright $text \n] \n] {
  say "  $line"
}

# time the estimates with the fitted layer RC
dict for {name spec} $sources {
  if {[lindex $spec 0] eq "fitted"} {
    run_source $name
  }
}

# read each source's measurements
set unmeasured {}
foreach name [dict keys $sources] {
  set file [open $work/sources/$name.nets.tsv]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] net driver cell fanout cap slew status
    set net [plain $net]
    if {[info exists seen($name,$net)]} {
      puts "FAIL rc_correlation: $net is twice in the $name source once escapes are dropped"
      exit 1
    }
    set seen($name,$net) 1
    if {$status ne "ok"} {
      dict incr unmeasured $name
      continue
    }
    set row($name,$net) [list $driver $cell $fanout $cap $slew]
  }
  close $file
  set file [open $work/sources/$name.loads.tsv]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] net pin slew delay
    set load($name,[plain $net],$pin) [list $slew $delay]
    if {$name eq "signoff"} {
      set net [plain $net]
      if {![info exists worst_load($net)] || $slew > [lindex $load(signoff,$net,[set worst_load($net)]) 0]} {
        set worst_load($net) $pin
      }
    }
  }
  close $file
}
set reference [lsort [lmap key [array names row signoff,*] {string range $key 8 end}]]
say ""
say "[llength $reference] nets with one driver in the signoff source"
dict for {name count} $unmeasured {
  say "  left out: $count nets without exactly one driver in the $name source"
}

# compare each source with sign-off, net by net
# A ratio is sign-off's value over the source's, so above 1 means that
# sign-off reads the net slower or heavier than the flow did.
set quantities {cap slew load_slew wire_delay}
set ratio_file [open $work/net_ratios.tsv w]
puts $ratio_file [join {source net length_um layers fanout driver_cell cap slew load_slew wire_delay} \t]
set flow_problems {}
foreach name [lrange [dict keys $sources] 1 end] {
  say ""
  say "Source $name: [lindex [dict get $sources $name] 2]"
  array unset ratios
  set left_out {}
  set worst {}
  foreach net $reference {
    if {$name eq "preeco" && [dict exists $changed $net]} {
      dict incr left_out "added or reconnected by the ECO"
      continue
    }
    if {![info exists row($name,$net)]} {
      dict incr left_out "not measured in this source"
      if {$name eq "flow"} {
        lappend flow_problems "$net not measured"
      }
      continue
    }
    lassign $row(signoff,$net) driver cell fanout cap slew
    lassign $row($name,$net) - - - source_cap source_slew
    lassign {0 0 0 0} load_slew delay source_load_slew source_delay
    if {[info exists worst_load($net)]} {
      set pin $worst_load($net)
      lassign $load(signoff,$net,$pin) load_slew delay
      if {[info exists load($name,$net,$pin)]} {
        lassign $load($name,$net,$pin) source_load_slew source_delay
      } else {
        dict incr left_out "load pin not measured in this source"
      }
    }
    set results [list \
      [ratio $cap $source_cap $cap_floor] [ratio $slew $source_slew $slew_floor] \
      [ratio $load_slew $source_load_slew $slew_floor] [ratio $delay $source_delay $wire_delay_floor]]
    if {$delay >= $wire_delay_floor && $source_delay < $wire_delay_floor} {
      dict incr left_out "wire delay under $wire_delay_floor ps in this source only"
    }
    if {[dict exists $lengths $net]} {
      lassign [dict get $lengths $net] length - - pair bin
    } else {
      lassign {0 none 0-10} length pair bin
    }
    foreach quantity $quantities value $results {
      if {$value eq ""} {
        continue
      }
      set groups [list all "length $bin" "layers $pair"]
      if {$slew >= $slow_slew} {
        lappend groups "slew >=[format %.0f $slow_slew] ps"
      }
      foreach group $groups {
        lappend ratios($group,$quantity) $value
      }
      if {$name eq "flow" && abs($value - 1.0) > $flow_tolerance} {
        lappend flow_problems [format "%s %s %.4f" $net $quantity $value]
      }
    }
    puts $ratio_file [join [concat $name $net $length $pair $fanout $cell $results] \t]
    if {[lindex $results 1] ne ""} {
      lappend worst [list [lindex $results 1] $net $cell $fanout $length $pair $slew $source_slew [lindex $results 0]]
    }
  }

  # table by group
  set layout "%-16s %6s  %-20s %-20s %-20s %-20s"
  say [format $layout Group Nets "Capacitance" "Driver slew" "Load slew" "Wire delay"]
  say [format $layout "" "" "med   p90   max" "med   p90   max" "med   p90   max" "med   p90   max"]
  set groups [concat all [lmap bin [lrange $length_bins 0 end-1] high [lrange $length_bins 1 end] {
    format "length %s-%s" $bin $high}] [list "length >=[lindex $length_bins end]"] \
    [lmap {label members} $layer_pairs {format "layers %s" $label}] [list "layers none" "slew >=[format %.0f $slow_slew] ps"]]
  foreach group $groups {
    if {![info exists ratios($group,cap)] && ![info exists ratios($group,slew)]} {
      continue
    }
    set cells {}
    set count 0
    foreach quantity $quantities {
      set stats [spread [expr {[info exists ratios($group,$quantity)] ? $ratios($group,$quantity) : {}}]]
      set count [expr {max($count, [lindex $stats 0])}]
      lappend cells [join [lrange $stats 1 end] " "]
    }
    say [format $layout $group $count {*}$cells]
  }
  dict for {reason count} $left_out {
    say "  left out: $count nets, $reason"
  }

  # worst nets by driver slew
  say ""
  say "Worst 20 nets by driver slew ratio ($name)"
  set layout "%-44s %-22s %6s %9s %-6s %9s %9s %7s %7s"
  say [format $layout Net "Driver cell" Fanout "Length" Layers "Sign-off" "Source" "Slew" "Cap"]
  say [format $layout "" "" "" "(um)" "" "(ps)" "(ps)" "ratio" "ratio"]
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 19] {
    lassign $entry ratio net cell fanout length pair slew source_slew cap_ratio
    if {$cap_ratio ne ""} {
      set cap_ratio [format %.3f $cap_ratio]
    }
    say [format $layout $net $cell $fanout [format %.1f $length] $pair $slew $source_slew [format %.3f $ratio] $cap_ratio]
  }
}
close $ratio_file

# slowest drivers before and after the ECO
if {[dict exists $sources preeco]} {
  set slowest {}
  foreach net $reference {
    lappend slowest [list [lindex $row(signoff,$net) 4] $net]
  }
  say ""
  say "Sign-off's 10 slowest drivers against the extraction before the ECO (wire capacitance from the SPEF files)"
  set layout "%-16s %-18s %-20s %7s %9s %9s %9s %9s %9s %9s"
  say [format $layout Net Driver "Cell" Length "Slew" "Slew" "Wire cap" "Wire cap" Coupling Coupling]
  say [format $layout "" "" "" "(um)" "pre (ps)" "post (ps)" "pre (fF)" "post (fF)" "pre (fF)" "post (fF)"]
  foreach entry [lrange [lsort -real -decreasing -index 0 $slowest] 0 9] {
    lassign $entry slew net
    lassign $row(signoff,$net) driver cell
    lassign [dict get $signoff_nets $net] cap coupling
    set before {- - -}
    if {![dict exists $changed $net]} {
      lassign [dict get $preeco_nets $net] pre_cap pre_coupling
      set before [list [format %.1f [lindex $row(preeco,$net) 4]] [format %.1f $pre_cap] [format %.1f $pre_coupling]]
    }
    set length [expr {[dict exists $lengths $net] ? [lindex [dict get $lengths $net] 0] : 0.0}]
    say [format $layout $net $driver $cell [format %.1f $length] [lindex $before 0] \
      [format %.1f $slew] [lindex $before 1] [format %.1f $cap] [lindex $before 2] [format %.1f $coupling]]
  }
}

# verdict on the flow's own extraction
say ""
if {![dict exists $sources flow]} {
  say "FAIL rc_correlation: the flow source was not run, so the flow's extraction is not compared"
  close $report
  exit 1
}
foreach problem [lrange $flow_problems 0 19] {
  say "  $problem"
}
if {[llength $flow_problems] > 0} {
  say "FAIL rc_correlation: the flow extraction differs from sign-off's by more than [expr {100 * $flow_tolerance}]% in [llength $flow_problems] values"
  close $report
  exit 1
}
set others [lrange [dict keys $sources] 1 end]
set others [lreplace $others [lsearch $others flow] [lsearch $others flow]]
set verdict "PASS rc_correlation: the flow extraction matches sign-off's within [expr {100 * $flow_tolerance}]% on every net\
  ([llength $reference] nets)"
if {[llength $others] > 0} {
  append verdict ", and [join $others {, }] are reported and not judged"
}
say $verdict
close $report
