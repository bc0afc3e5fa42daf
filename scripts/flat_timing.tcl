# Flat timing across levels

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set work [expr {[info exists ::env(FLAT_TIMING_WORK)] ? [file normalize $::env(FLAT_TIMING_WORK)] : "$root/build/checks/flat_timing"}]
set outputs [expr {[info exists ::env(FLAT_TIMING_OUTPUTS)] ? [file normalize $::env(FLAT_TIMING_OUTPUTS)] : "$root/build/signoff"}]
set constraints [expr {[info exists ::env(FLAT_TIMING_CONSTRAINTS)] ? [file normalize $::env(FLAT_TIMING_CONSTRAINTS)] : "$root/constraints"}]
set views [expr {[info exists ::env(FLAT_TIMING_VIEWS)] ? [file normalize $::env(FLAT_TIMING_VIEWS)] : "$root/build"}]
set run [expr {[info exists ::env(FLAT_TIMING_RUN)] ? $::env(FLAT_TIMING_RUN) : ""}]
set top_outputs [expr {[info exists ::env(FLAT_TIMING_TOP)] ? $::env(FLAT_TIMING_TOP) : "expt_top"}]
set reference [expr {[info exists ::env(FLAT_TIMING_REFERENCE)] ? [file normalize $::env(FLAT_TIMING_REFERENCE)] : ""}]
set corners {SS FF}
set modes {func shift}
set partitions {u_slice0 expt_slice u_slice1 expt_slice u_slice2 expt_slice u_slice3 expt_slice u_update expt_update}
set levels [concat top [dict keys $partitions]]
set partition_pattern "^([join [dict keys $partitions] |])/"
file mkdir $work

# Core skew budget of the specification, as its three shares
set skew_limit 100.0
set window_limit 30.0
set balance_limit 15.0
set flow_limit 10.0
set share_total [expr {($window_limit + $balance_limit) * 2 + $flow_limit}]

# sign-off outputs of a level
proc output_dir {level} {
  global outputs run top_outputs
  if {$level eq "expt_top"} {
    return $outputs/$top_outputs$run
  }
  return $outputs/$level$run
}

proc netlist {level} {
  return [output_dir $level]/layout/final.v
}

proc spef {level corner} {
  return [output_dir $level]/parasitics/$corner.spef
}

# A partition's view and its own run's clock arrivals, written with the view
proc view_library {level corner} {
  global views
  return $views/$level/views/${level}_$corner.lib
}

proc view_clock {level corner} {
  global views
  return $views/$level/views/${level}_${corner}_clock.txt
}

# Split a report line into words, keeping brackets and backslashes of pin names
proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

# Run a command and return what it printed. with_output_to_variable is not
# used, because it runs the body in its own scope and drops its errors.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$status != 0} {
    puts -nonewline $text
    return -options $options $message
  }
  return $text
}

if {![info exists ::env(FLAT_TIMING_CORNER)]} {

  # check inputs
  puts "Flat timing from [file join $outputs *$run], top from [output_dir expt_top]"
  puts [format "Core skew budget: own window %.0f ps on either side of a level's mean, balance %.0f ps, flow to sign-off %.0f ps, so (%.0f + %.0f) x 2 + %.0f = %.0f ps against the specification's %.0f ps" \
    $window_limit $balance_limit $flow_limit $window_limit $balance_limit $flow_limit $share_total $skew_limit]
  if {$share_total > $skew_limit} {
    puts [format "FAIL flat_timing: the shares add up to %.0f ps, over the %.0f ps core skew" $share_total $skew_limit]
    exit 1
  }
  set missing {}
  set unextracted {}
  foreach level {expt_slice expt_update expt_top} {
    if {![file exists [netlist $level]]} {
      lappend missing [netlist $level]
    }
    foreach corner $corners {
      if {![file exists [spef $level $corner]]} {
        lappend unextracted [spef $level $corner]
      }
    }
  }
  if {[llength $missing] > 0} {
    foreach path $missing {
      puts "  missing $path"
    }
    puts "FAIL flat_timing: no final netlist for [llength $missing] levels, so the levels are not routed or sign-off has not run"
    exit 1
  }
  foreach path $unextracted {
    puts "  missing $path, timed with ideal wires"
  }

  # read the partitions' own clock arrivals, earliest, mean and latest from the clk pin
  set own_clock {}
  set unreadable {}
  foreach level {expt_slice expt_update} {
    foreach corner $corners {
      set path [view_clock $level $corner]
      if {![file exists [view_library $level $corner]]} {
        lappend unreadable "[view_library $level $corner] is missing"
        continue
      }
      if {![file exists $path]} {
        lappend unreadable "$path is missing"
        continue
      }
      set file [open $path]
      set figures [words [read $file]]
      close $file
      if {[llength $figures] != 3 || ![string is double -strict [lindex $figures 0]]
          || ![string is double -strict [lindex $figures 1]] || ![string is double -strict [lindex $figures 2]]} {
        lappend unreadable "$path does not hold three arrivals"
        continue
      }
      dict set own_clock "$level $corner" $figures
    }
  }
  if {[llength $unreadable] > 0} {
    foreach problem $unreadable {
      puts "  $problem"
    }
    puts "FAIL flat_timing: no view or clock arrivals of the partitions' own runs, so the flow to sign-off share cannot be measured"
    exit 1
  }

  # read the reference run's partition clk pin arrivals, alone and flat
  set reference_pins {}
  if {$reference ne ""} {
    foreach corner $corners {
      foreach mode $modes {
        foreach {session log} [list alone $reference/${corner}_${mode}_alone.log flat $reference/${corner}_$mode.log] {
          if {![file exists $log]} {
            continue
          }
          set file [open $log]
          while {[gets $file line] >= 0} {
            set fields [words $line]
            if {[lindex $fields 0] in {PIN ALONE_PIN} && [llength $fields] >= 5} {
              dict set reference_pins "$corner $mode" [lindex $fields 3] $session [lindex $fields 4]
            }
          }
          close $file
        }
      }
    }
  }

  # time each corner and mode in a session of its own, flat and with the top alone
  set results {}
  set skews {}
  set spreads {}
  set shares {}
  set flows {}
  set pin_rows {}
  set failures {}
  foreach corner $corners {
    foreach mode $modes {
      set key "$corner $mode"
      set log $work/${corner}_$mode.log
      set alone_log $work/${corner}_${mode}_alone.log
      set ::env(FLAT_TIMING_CORNER) $corner
      set ::env(FLAT_TIMING_MODE) $mode
      puts "Timing $mode at $corner, log in $log"
      set ::env(FLAT_TIMING_SESSION) flat
      set status [catch {exec timeout 1800 sta -exit -no_init -no_splash [info script] > $log 2>@1} message]
      puts "Timing the top alone on the partition views, $mode at $corner, log in $alone_log"
      set ::env(FLAT_TIMING_SESSION) alone
      set alone_status [catch {exec timeout 1800 sta -exit -no_init -no_splash [info script] > $alone_log 2>@1} message]

      # collect the result lines
      set result {}
      set skew {}
      set found {}
      set pins {}
      set file [open $log]
      while {[gets $file line] >= 0} {
        set fields [words $line]
        switch -- [lindex $fields 0] {
          RESULT { set result [lrange $fields 3 end] }
          SKEW { set skew [lrange $fields 3 end] }
          LEVEL { dict set found [lindex $fields 3] [lrange $fields 4 end] }
          PIN { dict set pins [lindex $fields 3] [lrange $fields 4 end] }
        }
      }
      close $file
      set alone {}
      set alone_pins {}
      set file [open $alone_log]
      while {[gets $file line] >= 0} {
        set fields [words $line]
        switch -- [lindex $fields 0] {
          ALONE { set alone [lrange $fields 3 end] }
          ALONE_PIN { dict set alone_pins [lindex $fields 3] [lindex $fields 4] }
        }
      }
      close $file
      set absent {}
      foreach level $levels {
        if {![dict exists $found $level] || [llength [dict get $found $level]] != 7} {
          lappend absent $level
        }
      }
      foreach instance [dict keys $partitions] {
        if {![dict exists $pins $instance] || [llength [dict get $pins $instance]] != 2
            || ![dict exists $alone_pins $instance]} {
          lappend absent $instance/clk
        }
      }
      if {$status != 0 || [llength $result] != 11 || [llength $skew] != 4 || [llength $absent] > 0} {
        lappend failures "$key: the run failed or left out its results, see $log"
        lappend results [list $corner $mode - - - - - - - FAIL]
        continue
      }
      if {$alone_status != 0 || [llength $alone] != 4} {
        lappend failures "$key: the top alone failed or left out its results, see $alone_log"
        lappend results [list $corner $mode - - - - - - - FAIL]
        continue
      }
      lassign $result setup tns hold hold_tns spread latency_skew unannotated unloaded partial unknown_names unknown_cells
      dict set skews $key [concat $spread $latency_skew $skew]
      dict set spreads $key $found

      set ok 1
      if {$setup < 0 || $hold < 0} {
        set ok 0
        lappend failures [format "%s: setup %.1f ps, hold %.1f ps" $key $setup $hold]
      }
      if {$spread > $share_total} {
        set ok 0
        lappend failures [format "%s: core skew %.1f ps, over %.0f ps" $key $spread $share_total]
      }

      # Each share of the core skew budget is checked on its own. The flow
      # to sign-off share is the largest move of a level's earliest, mean or
      # latest arrival from its own runs to flat timing. A partition's own
      # figure is its clk pin's arrival in the top alone plus its insertion
      # delay in its view session.
      foreach level $levels {
        lassign [dict get $found $level] count early - late - mean offset
        set before [expr {$mean - $early}]
        set after [expr {$late - $mean}]
        if {$level eq "top"} {
          set balance -
          set own [lrange $alone 1 3]
        } else {
          set balance $offset
          set pin [dict get $alone_pins $level]
          set own {}
          foreach insertion [dict get $own_clock "[dict get $partitions $level] $corner"] {
            lappend own [expr {$pin + $insertion}]
          }
        }
        set flow 0.0
        foreach own_value $own flat_value [list $early $mean $late] {
          set flow [expr {max($flow, abs($flat_value - $own_value))}]
        }
        dict set flows $key $level [list $own [list $early $mean $late] $flow]

        set misses {}
        if {$before > $window_limit} {
          lappend misses [format "own window %.1f ps before the mean, over %.0f ps" $before $window_limit]
        }
        if {$after > $window_limit} {
          lappend misses [format "own window %.1f ps after the mean, over %.0f ps" $after $window_limit]
        }
        if {$balance ne "-" && abs($balance) > $balance_limit} {
          lappend misses [format "balance %.1f ps %s the top's registers, over %.0f ps" \
            [expr {abs($balance)}] [expr {$balance > 0 ? "after" : "before"}] $balance_limit]
        }
        if {$flow > $flow_limit} {
          lappend misses [format "flow to sign-off %.1f ps, over %.0f ps" $flow $flow_limit]
        }
        foreach miss $misses {
          set ok 0
          lappend failures "$key $level: $miss"
        }
        dict set shares $key $level [list $before $after $balance $flow [expr {[llength $misses] > 0 ? "FAIL" : "PASS"}]]
      }

      # partition clk pins, against the reference run
      foreach instance [dict keys $partitions] {
        lassign [dict get $pins $instance] arrival leaf
        set alone_arrival [dict get $alone_pins $instance]
        set row [list $corner $mode $instance/clk]
        if {$reference eq ""} {
          lappend row [format %.1f $alone_arrival] [format %.1f $arrival]
        } elseif {![dict exists $reference_pins $key $instance alone] || ![dict exists $reference_pins $key $instance flat]} {
          set ok 0
          lappend failures "$key: no arrival at $instance/clk in the logs of $reference"
          lappend row - [format %.1f $alone_arrival] - - [format %.1f $arrival] -
        } else {
          foreach session {alone flat} value [list $alone_arrival $arrival] {
            set before_arrival [dict get $reference_pins $key $instance $session]
            lappend row [format %.1f $before_arrival] [format %.1f $value] [format %+.1f [expr {$value - $before_arrival}]]
          }
        }
        lappend pin_rows [concat $row $leaf]
      }

      # A driver without parasitics fails unless it has no load
      foreach {count text} [list $unannotated "loaded drivers without parasitics" \
                                 $partial "drivers whose parasitics leave out some of their loads" \
                                 $unknown_names "warnings while reading the SPEF files" \
                                 $unknown_cells "instances without a Liberty cell that are not fill or tap cells"] {
        if {$count > 0} {
          set ok 0
          lappend failures "$key: $count $text"
        }
      }
      lappend results [list $corner $mode $setup $tns $hold $hold_tns $spread $unannotated $unloaded [expr {$ok ? "PASS" : "FAIL"}]]
    }
  }

  # table
  puts ""
  set layout "%-6s %-6s %12s %14s %12s %14s %14s %8s %9s  %s"
  puts [format $layout Corner Mode "Setup (ps)" "TNS (ps)" "Hold (ps)" "TNS (ps)" "Core skew (ps)" "No RC" "No load" Result]
  foreach row $results {
    puts [format $layout {*}$row]
  }
  puts ""
  puts "No RC counts the loaded drivers without parasitics. No load counts the drivers left out of that check"
  puts "because nothing loads them: an output with no net, or a net with no load pin."

  # core skew, flat and by level
  puts ""
  puts "Core skew: late arrival of the clk rising edge at every register and SRAM clock pin of every level"
  dict for {key values} $skews {
    lassign $values spread latency_skew early early_pin late late_pin
    puts [format "  %-9s %6.1f ps, from %.1f ps at %s to %.1f ps at %s" $key $spread $early $early_pin $late $late_pin]
    puts [format "  %-9s %6.1f ps by report_clock_latency, early minimum against late maximum, for comparison" "" $latency_skew]
  }
  puts ""
  set layout "%-6s %-6s %-9s %6s %9s %9s %10s %12s %12s"
  puts [format $layout Corner Mode Level Pins "Min (ps)" "Max (ps)" "Mean (ps)" "Spread (ps)" "Offset (ps)"]
  dict for {key found} $spreads {
    foreach level $levels {
      lassign [dict get $found $level] pins early - late - mean offset
      puts [format "%-6s %-6s %-9s %6d %9.1f %9.1f %10.1f %12.1f %12.1f" {*}$key $level $pins $early $late $mean [expr {$late - $early}] $offset]
    }
  }
  puts ""
  puts "Offset is the level's mean arrival less the mean arrival at the top's own registers."

  # shares of the core skew budget
  puts ""
  puts [format "Core skew budget by level: own window %.0f ps on either side of the mean, balance %.0f ps, flow to sign-off %.0f ps" \
    $window_limit $balance_limit $flow_limit]
  set layout "%-6s %-6s %-9s %13s %12s %13s %10s  %s"
  puts [format $layout Corner Mode Level "Before (ps)" "After (ps)" "Balance (ps)" "Flow (ps)" Result]
  dict for {key found} $shares {
    foreach level $levels {
      lassign [dict get $found $level] before after balance flow verdict
      if {$balance ne "-"} {
        set balance [format %+.1f $balance]
      }
      puts [format $layout {*}$key $level [format %.1f $before] [format %.1f $after] $balance [format %.1f $flow] $verdict]
    }
    set spread [lindex [dict get $skews $key] 0]
    puts [format "%-6s %-6s %-9s %13s %12s %13s %10s  %s" {*}$key total "" "" "" [format %.1f $spread] \
      [expr {$spread > $share_total ? "FAIL" : "PASS"}]]
  }
  puts ""
  puts "Before and after: the level's earliest and latest register against its mean. Balance: the level's mean"
  puts "less the top's. Flow: the largest move of the level's earliest, mean or latest arrival from its own run"
  puts "to flat timing. The total row gives the core skew against [format %.0f $share_total] ps."

  # flow to sign-off, own run against flat
  puts ""
  set layout "%-6s %-6s %-9s %-24s %-24s %9s"
  puts [format $layout Corner Mode Level "Own run (ps)" "Flat (ps)" "Flow (ps)"]
  dict for {key found} $flows {
    foreach level $levels {
      lassign [dict get $found $level] own flat flow
      puts [format $layout {*}$key $level [format "%.1f %.1f %.1f" {*}$own] [format "%.1f %.1f %.1f" {*}$flat] [format %.1f $flow]]
    }
  }
  puts ""
  puts "Earliest, mean and latest arrival. Own run: the top alone on the partition views, and for a partition"
  puts "its clk pin there plus the insertion delay that its view session wrote."

  # partition clk pins
  puts ""
  if {$reference ne ""} {
    set layout "%-6s %-6s %-13s %9s %9s %9s %9s %9s %9s  %s"
    puts [format $layout "" "" "" Alone "" "" Flat "" "" ""]
    puts [format $layout Corner Mode Pin "Ref (ps)" "Run (ps)" "Diff (ps)" "Ref (ps)" "Run (ps)" "Diff (ps)" "Flat at"]
  } else {
    set layout "%-6s %-6s %-13s %11s %10s  %s"
    puts [format $layout Corner Mode Pin "Alone (ps)" "Flat (ps)" "Flat at"]
  }
  foreach row $pin_rows {
    puts [format $layout {*}$row]
  }
  puts ""
  puts "Late clk arrival at each partition's clk pin: alone on the top with the partition views, and flat"
  puts "at the earliest cell input that the pin feeds inside the partition."
  if {$reference ne ""} {
    puts "Ref is the reference run in $reference, Run this one, and Diff the run less the reference."
  }
  puts ""

  if {[llength $unextracted] > 0} {
    lappend failures "[llength $unextracted] parasitics files missing, so wires were ideal"
  }
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 0} {
    puts "FAIL flat_timing: [llength $failures] problems"
    exit 1
  }
  puts "PASS flat_timing: slack met, every share of the core skew budget met, core skew within [format %.0f $share_total] ps and every loaded driver extracted at [join $corners { and }] in [join $modes { and }]"
  exit 0
}

# One corner and mode from here on
set corner $::env(FLAT_TIMING_CORNER)
set mode $::env(FLAT_TIMING_MODE)
sta::set_thread_count 2
suppress_msg 1212

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# so the when condition of its clock arcs is dropped in a copy of the Liberty.
# The 2025 copy of the RVT FF SIMPLE library is left out, as the flow leaves it out.
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*] {
      if {$group eq "SEQ"} {
        set copy $work/liberty/[file tail $library]
        if {![file exists $copy]} {
          file mkdir $work/liberty
          exec awk {/timing_type : combinational/ {arc = NR}
                    /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && NR == arc + 1 {next}
                    {print}} $library > $copy
        }
        set library $copy
      }
      lappend libraries $library
    }
  }
}
lappend libraries $flow_home/platforms/asap7/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

# Time the top alone on the partition views, as its own run does, for the
# flow to sign-off share of its registers and for the partition clk pins
if {$::env(FLAT_TIMING_SESSION) eq "alone"} {
  foreach level {expt_slice expt_update} {
    read_liberty [view_library $level $corner]
  }
  puts "Linking expt_top alone at $corner"
  read_verilog [netlist expt_top]
  link_design expt_top
  if {[file exists [spef expt_top $corner]]} {
    read_spef [spef expt_top $corner]
  }
  set ::clock_tree_built 1
  read_sdc $constraints/expt_top_$mode.sdc
  report_checks -path_delay max -digits 1

  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp $partition_pattern $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$name has no clk arrival"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "no clk register or SRAM in the top"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts "Clock arrival of the rising clk edge, late, at the top's registers and the partition pins"
  puts [format "ALONE %s %s %d %.3f %.3f %.3f" $corner $mode [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
  foreach instance [dict keys $partitions] {
    set arrival [get_property [get_pins $instance/clk] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$instance/clk has no clk arrival"
    }
    puts [format "ALONE_PIN %s %s %s %.3f" $corner $mode $instance $arrival]
  }
  exit 0
}

# link all levels
puts "Linking expt_top at $corner"
foreach level {expt_slice expt_update expt_top} {
  read_verilog [netlist $level]
}
link_design expt_top

# Instances without a Liberty cell have no arcs. Only fill and tap cells may be left so.
set physical {}
set unknown_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    dict incr physical $master
  } else {
    lappend unknown_cells "[get_full_name $cell] ($master)"
  }
}
dict for {master count} $physical {
  puts "Physical cell $master without timing: $count instances"
}
foreach name $unknown_cells {
  puts "No Liberty cell for $name"
}

# Read the parasitics, each partition copy from its own level's file. A
# partition's nets to its pins join the top's net of the same pin in OpenSTA.
set spef_text ""
if {[file exists [spef expt_top $corner]]} {
  puts "Reading [spef expt_top $corner]"
  append spef_text [capture {read_spef [spef expt_top $corner]}]
}
foreach {instance level} $partitions {
  if {[file exists [spef $level $corner]]} {
    puts "Reading [spef $level $corner] into $instance"
    append spef_text [capture {read_spef -path $instance [spef $level $corner]}]
  }
}
puts -nonewline $spef_text

# Every name in the SPEF files must be found in the netlist
set spef_warnings [llength [regexp -all -inline -line {^Warning \d+: } $spef_text]]

# list the drivers without parasitics
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set section ""
set drivers {}
set partial {}
set counts {}
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    error "unexpected line in report_parasitic_annotation: $line"
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $drivers]
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
  error "report_parasitic_annotation listed other drivers than it counted"
}

# Sort them out. A leaf driver is left out of the check only when no pin
# loads its net: an output left unconnected (the tree builder's dummy loads)
# or a net with its driver alone. Top-level ports are never left out.
set unloaded {}
set loaded {}
set listing [open $work/${corner}_${mode}_no_rc.txt w]
foreach name $drivers {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation named $name, which is not a pin"
  }
  set net [$pin net]
  set net_name "-"
  set loads 0
  if {$net ne "NULL"} {
    set net_name [get_full_name $net]
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
  }
  set full_name [get_full_name $pin]
  set level top
  regexp $partition_pattern $full_name -> level
  set cell_name [regsub -all {\d+} [lindex [split $full_name /] end-1] N]/[lindex [split $full_name /] end]
  set net_pattern [expr {$net eq "NULL" ? "no net" : [regsub -all {\d+} [lindex [split $net_name /] end] N]}]
  if {[$pin is_leaf] && $loads == 0} {
    set reason [expr {$net eq "NULL" ? "output unconnected" : "net without load"}]
    lappend unloaded [list $level $cell_name $net_pattern $reason $full_name $net_name]
  } else {
    set reason "$loads loads"
    lappend loaded [list $level $cell_name $net_pattern $reason $full_name $net_name]
  }
  puts $listing "$full_name $net_name $reason"
}
close $listing

# count by level, cell and net name pattern, with one example of each
proc summarize {title items} {
  puts "$title: [llength $items]"
  set counts {}
  set examples {}
  foreach item $items {
    set group [lrange $item 0 3]
    dict incr counts $group
    if {![dict exists $examples $group]} {
      dict set examples $group [lrange $item 4 5]
    }
  }
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] {
    lassign $group level cell net reason
    lassign [dict get $examples $group] pin net_name
    set example [expr {$net_name eq "-" ? $pin : "$pin on $net_name"}]
    puts [format "  %6d  %-9s %-26s %-24s %-18s e.g. %s" $count $level $cell $net $reason $example]
  }
}
puts "Rule: a leaf driver without parasitics is left out of the check when its output has no net, or its net no load pin"
summarize "Drivers without parasitics and with no load, left out of the check" $unloaded
summarize "Drivers without parasitics that have loads" $loaded
puts "Drivers with parasitics that leave loads out: [llength $partial]"
puts "Full list in $work/${corner}_${mode}_no_rc.txt"

# The SDC sources the sign-off tool's procedures, which propagates clocks once the tree is built
set ::clock_tree_built 1
read_sdc $constraints/expt_top_$mode.sdc

# The SRAM has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# report setup, hold and skew
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set text [capture {report_clock_latency -clock clk -digits 1}]
puts $text

# Keep the skew line of report_clock_latency for comparison only. Its min
# column is early-derated and its max column late-derated, so 5% on each
# side of the insertion delay is counted as skew.
set latency_skew ""
set section ""
foreach line [split $text \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
    set section $from
  }
  if {$section eq "rise" && [regexp {^\s*([-0-9.]+)\s+skew} $line -> value]} {
    set latency_skew $value
  }
}
if {$latency_skew eq ""} {
  error "no clk skew in report_clock_latency"
}

# Core skew is the spread of the late arrival of the clk rising edge over the
# clock pins of the registers and SRAMs of every level. all_registers leaves
# out the clock gates, whose CLK pins are no sinks of the tree.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  set level top
  regexp $partition_pattern $name -> level
  dict lappend arrivals $level [list $arrival $name]
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] register clock pins have no clk arrival, for example [lindex $unclocked 0]"
}

# spread by level, and each level's mean against the top's own registers
set flat {}
foreach level $levels {
  if {![dict exists $arrivals $level]} {
    error "no clk register or SRAM in $level"
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $level]]
  lappend flat [lindex $sorted 0] [lindex $sorted end]
  set sum 0.0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  dict set stats $level [list [llength $sorted] {*}[lindex $sorted 0] {*}[lindex $sorted end] [expr {$sum / [llength $sorted]}]]
}
set top_mean [lindex [dict get $stats top] 5]
puts "Clock arrival of the rising clk edge, late, by level"
foreach level $levels {
  lassign [dict get $stats $level] pins early early_pin late late_pin mean
  set offset [expr {$mean - $top_mean}]
  puts [format "LEVEL %s %s %s %d %.3f %s %.3f %s %.3f %.3f" $corner $mode $level $pins $early $early_pin $late $late_pin $mean $offset]
}

# Clock arrival at each partition's clk pin. OpenSTA keeps no arrival at a
# hierarchical pin, so the earliest cell input that the pin feeds inside the
# partition stands for it.
foreach instance [dict keys $partitions] {
  set net [get_nets $instance/clk]
  if {[llength $net] != 1} {
    error "no net on $instance/clk"
  }
  set first {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    set name [get_full_name $pin]
    if {[$pin is_leaf] && [$pin is_load] && [string match $instance/* $name]} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "$name on $instance/clk has no clk arrival"
      }
      if {$first eq "" || $arrival < [lindex $first 0]} {
        set first [list $arrival $name]
      }
    }
  }
  $connected finish
  if {$first eq ""} {
    error "$instance/clk feeds no cell inside $instance"
  }
  puts [format "PIN %s %s %s %.3f %s" $corner $mode $instance {*}$first]
}
set flat [lsort -real -index 0 $flat]
lassign [lindex $flat 0] early early_pin
lassign [lindex $flat end] late late_pin
set spread [expr {$late - $early}]
puts [format "SKEW %s %s %.1f %s %.1f %s" $corner $mode $early $early_pin $late $late_pin]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "RESULT %s %s %.1f %.1f %.1f %.1f %.1f %.1f %d %d %d %d %d" $corner $mode $setup $setup_tns $hold $hold_tns \
  $spread $latency_skew [llength $loaded] [llength $unloaded] [llength $partial] $spef_warnings [llength $unknown_cells]]
