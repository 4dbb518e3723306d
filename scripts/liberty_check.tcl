# ==============================================================================
# liberty_check.tcl
# Timing models against the flat block's extracted timing
# ==============================================================================

set design      $::env(DESIGN)
set views_dir   $::env(VIEWS_DIR)
set corner      $::env(CHECK_CORNER)
set side        $::env(CHECK_SIDE)
set reports     $views_dir/reports
set tag         [string tolower $corner]
set model       $views_dir/${design}_$tag.lib
set early_model $views_dir/${design}_${tag}_early.lib
set measured    $reports/liberty_${tag}_flat.tsv

# Boundary conditions and tolerance of the specification
set driver        BUFx4_ASAP7_75t_R
set chain_load    5.0
set other_load    10.0
set chain_ports   {llr_in_* data_in_* llr_out_* data_out_*}
set limit_ps      10.0
set limit_pct     3.0

# The resets have no hold check in the constraints, so the model has no arc
set reset_ports   {rst_n axi_rst_n}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The kit's SIMPLE views have timing groups on output pins, which are ignored
suppress_msg 1212

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Port declarations of the netlist's top module, as {direction range name}
proc netlist_ports {file} {
  set ports {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    }
  }
  close $source
  return $ports
}

# The model alone in a top that has the block's ports
proc write_harness {file ports} {
  set names {}
  set connections {}
  foreach port $ports {
    lassign $port direction range name
    lappend names $name
    lappend connections ".$name\($name\)"
  }
  set output [open $file w]
  puts $output "module $::design\_harness ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $output "  $direction $range $name;"
  }
  puts $output "  $::design u_block ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
}

if {$side eq "flat"} {
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/$design.spef
} else {
  # The late view serves max analysis and the early view min analysis, as at
  # the level above
  read_liberty -max $model
  read_liberty -min $early_model
  set harness $reports/liberty_${tag}_harness.v
  write_harness $harness [netlist_ports $views_dir/$design.v]
  read_verilog $harness
  link_design ${design}_harness
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clocks and mode from the hand-off SDC; no derates and no uncertainty, since
# the model carries underated arcs and the level above adds its own
set sdc [open $views_dir/$design.sdc]
set sdc_text [read $sdc]
close $sdc

set clocks {}
foreach {line name period port} [regexp -all -inline -line \
    {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $sdc_text] {
  create_clock -name $name -period $period [get_ports $port]
  dict set clocks $name [list $period $port]
}
set_propagated_clock [all_clocks]

set constants {}
foreach {line value port} [regexp -all -inline -line \
    {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $sdc_text] {
  set_case_analysis $value [get_ports $port]
  lappend constants $port
}
if {![dict size $clocks] || ![llength $constants]} {
  error "LIB-0001 no clocks or no mode in $views_dir/$design.sdc"
}

set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $other_load [concat [all_inputs] [all_outputs]]
set_load $chain_load [get_ports $chain_ports]
set_false_path -hold -from [get_ports $reset_ports]

set clock_ports {}
dict for {name clock} $clocks {
  lappend clock_ports [lindex $clock 1]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clock_ports $constants]} {
    lappend data_inputs $port
  }
}

# ------------------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------------------

# Worst slack of the paths that a query finds, or {} when it finds none
proc worst_slack {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of the paths to an output that start at one clock
proc output_slack {clock args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 8 -endpoint_path_count 8] {
    if {[get_name [get_property $path_end startpoint_clock]] ne $clock} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each clock in turn: every port is timed against it with zero delay, so a
# setup arc is the period less the slack and a hold arc the negative slack.
# Clock to output counts from the clock's edge at the clock port.
set arcs {}
dict for {clock description} $clocks {
  set period [lindex $description 0]
  set_input_delay  0.0 -clock $clock $data_inputs
  set_output_delay 0.0 -clock $clock [all_outputs]

  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [worst_slack -${edge}_from $port -to [get_clocks $clock] -path_delay max]
      if {$setup ne ""} {
        dict set arcs [list setup $name $clock $edge] [expr {$period - $setup}]
      }
      set hold [worst_slack -${edge}_from $port -to [get_clocks $clock] -path_delay min]
      if {$hold ne ""} {
        dict set arcs [list hold $name $clock $edge] [expr {-$hold}]
      }
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late [output_slack $clock -${edge}_to $port -path_delay max]
      if {$late ne ""} {
        dict set arcs [list clock_to_output $name $clock $edge] [expr {$period - $late}]
      }
      set early [output_slack $clock -${edge}_to $port -path_delay min]
      if {$early ne ""} {
        dict set arcs [list clock_to_output_early $name $clock $edge] $early
      }
    }
  }

  unset_input_delay  -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}

if {![dict size $arcs]} {
  error "LIB-0002 no port arcs found on the $side side"
}

# ------------------------------------------------------------------------------
# Flat side: measurements only
# ------------------------------------------------------------------------------

if {$side eq "flat"} {
  set output [open $measured w]
  dict for {key value} $arcs {
    puts $output [join [concat $key [format %.3f $value]] \t]
  }
  close $output
  puts "[dict size $arcs] port arcs of the flat block in $measured"
  exit
}

# ------------------------------------------------------------------------------
# Model side: comparison and report
# ------------------------------------------------------------------------------

set flat {}
set input [open $measured]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  dict set flat [lrange $fields 0 3] [lindex $fields 4]
}
close $input

set kinds  {setup hold clock_to_output clock_to_output_early}
set faults {}
foreach kind $kinds {
  dict set summary $kind {count 0 over 0 worst {}}
}

dict for {key flat_value} $flat {
  lassign $key kind port clock edge
  if {![dict exists $arcs $key]} {
    lappend faults [format "%-22s %-22s %-8s %-5s %9.1f %9s   missing in the model" \
      $kind $port $clock $edge $flat_value -]
    continue
  }
  set model_value [dict get $arcs $key]
  set difference  [expr {$model_value - $flat_value}]
  set limit       [expr {max($limit_ps, $limit_pct / 100.0 * abs($flat_value))}]
  set entry       [dict get $summary $kind]
  dict incr entry count
  if {abs($difference) > $limit} {
    dict incr entry over
    lappend faults [format "%-22s %-22s %-8s %-5s %9.1f %9.1f %8.1f %6.1f" \
      $kind $port $clock $edge $flat_value $model_value $difference $limit]
  }
  set worst [dict get $entry worst]
  if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
    dict set entry worst [list $difference $limit $port $clock $edge $flat_value $model_value]
  }
  dict set summary $kind $entry
}
dict for {key model_value} $arcs {
  if {![dict exists $flat $key]} {
    lassign $key kind port clock edge
    lappend faults [format "%-22s %-22s %-8s %-5s %9s %9.1f   missing in the flat block" \
      $kind $port $clock $edge - $model_value]
  }
}

set report_file $reports/liberty_check_$tag.txt
set report [open $report_file w]
puts $report "Liberty model against the flat block, corner $corner"
puts $report ""
puts $report [format "%-12s %s (max), %s (min)" models $model $early_model]
puts $report [format "%-12s %s with %s, parasitics %s" flat \
  $views_dir/$design.v $views_dir/$design.spef $::env(VIEWS_PARASITICS)]
puts $report [format "%-12s %s at every input, %.0f fF at chain ports, %.0f fF elsewhere" \
  conditions $driver $chain_load $other_load]
puts $report [format "%-12s none, and no clock uncertainty" derates]
puts $report [format "%-12s %.0f%% or %.0f ps, whichever is larger" tolerance $limit_pct $limit_ps]
puts $report ""
puts $report [format "%-22s %6s %6s %9s %7s  %-22s %-8s %-5s %9s %9s" \
  "arc kind" arcs over "worst ps" "limit" port clock edge "flat ps" "model ps"]
foreach kind $kinds {
  set entry [dict get $summary $kind]
  lassign [dict get $entry worst] difference limit port clock edge flat_value model_value
  if {$difference eq ""} {
    puts $report [format "%-22s %6d %6d %9s" $kind 0 0 -]
    continue
  }
  puts $report [format "%-22s %6d %6d %9.1f %7.1f  %-22s %-8s %-5s %9.1f %9.1f" \
    $kind [dict get $entry count] [dict get $entry over] $difference $limit \
    $port $clock $edge $flat_value $model_value]
}
puts $report ""
if {[llength $faults]} {
  puts $report "[llength $faults] arcs out of tolerance or missing, first 40:"
  puts $report [format "%-22s %-22s %-8s %-5s %9s %9s %8s %6s" \
    "arc kind" port clock edge "flat ps" "model ps" "diff" limit]
  foreach fault [lrange $faults 0 39] {
    puts $report $fault
  }
  puts $report ""
  puts $report "LIBERTY CHECK FAIL $corner"
} else {
  puts $report "LIBERTY CHECK PASS $corner"
}
close $report

puts "report in $report_file"
if {[llength $faults]} {
  exit 1
}
