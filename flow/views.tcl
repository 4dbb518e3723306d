# ==============================================================================
# views.tcl
# Hand-off views of the hardened block
# ==============================================================================

source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
set view      $::env(VIEW)
set spef_file $views_dir/$design.spef

# ------------------------------------------------------------------------------
# Port lists
# ------------------------------------------------------------------------------

# Port bits of the RTL's ANSI header, as {name direction}
proc rtl_ports {file} {
  set ports {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
      continue
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $source
  return $ports
}

# Signal pins of an abstract, as {name {direction layer xmin ymin xmax ymax}}
proc lef_pins {file} {
  set pins {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set use SIGNAL
      set shape {}
    } elseif {![info exists pin]} {
      continue
    } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
      set direction [string tolower $direction]
    } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {![llength $shape]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
      }
    } elseif {[string trim $line] eq "END $pin"} {
      if {$use eq "SIGNAL"} {
        dict set pins $pin [list $direction {*}$shape]
      }
      unset pin
    }
  }
  close $source
  return $pins
}

# Bit pins of a timing model, as {name direction}
proc liberty_pins {file} {
  set pins {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[info exists pin] && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin $direction
      unset pin
    }
  }
  close $source
  return $pins
}

# The view's ports must be the RTL's, bit for bit and in direction
proc compare_ports {view_name view_ports} {
  set expected [rtl_ports $::env(RTL_TOP)]
  set faults {}
  dict for {name direction} $expected {
    if {![dict exists $view_ports $name]} {
      lappend faults "$name missing"
    } elseif {[lindex [dict get $view_ports $name] 0] ne $direction} {
      lappend faults "$name is [lindex [dict get $view_ports $name] 0], not $direction"
    }
  }
  dict for {name description} $view_ports {
    if {![dict exists $expected $name]} {
      lappend faults "$name not in the RTL"
    }
  }
  if {[llength $faults]} {
    error "VIEW-0001 $view_name: [llength $faults] port faults, first [lrange $faults 0 4]"
  }
  puts "$view_name: [dict size $view_ports] ports as in the RTL"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# write_sdc gives the session's mode alone, with the mean-arrival reference
# pins resolved to this netlist, so the file reads without the project's Tcl
proc write_view_sdc {file} {
  write_sdc -no_timestamp $file.body
  set output [open $file w]
  puts $output "set_units -time ps -capacitance fF"
  set body [open $file.body]
  puts -nonewline $output [read $body]
  close $body
  close $output
  file delete $file.body
}

# ------------------------------------------------------------------------------
# Layout and netlist views
# ------------------------------------------------------------------------------

if {$view eq "design"} {
  read_views SS
  read_db $::env(VIEWS_ODB)

  # Parasitics
  if {$::env(VIEWS_PARASITICS) eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
  } else {
    # Before routing, for development of the views only: the placement estimate
    # stands in for the extraction
    set_flow_rc
    estimate_parasitics -placement -spef_file $spef_file
  }
  read_spef $spef_file

  # Hand-off constraints
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  write_view_sdc $views_dir/$design.sdc

  # Netlist without taps, fill and decaps
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design.v

  # Abstract
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set pins [lef_pins $views_dir/$design.lef]
  compare_ports "$design.lef" $pins

  # Each chain output must lie at its input's offset and on its layer, so
  # that abutted copies join pin to pin
  set block     [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  set faults {}
  set pairs  0
  dict for {input shape} $pins {
    if {![regexp {^(llr|data)_in_} $input]} {
      continue
    }
    set output [string map {_in_ _out_} $input]
    lassign $shape direction layer x1 y1 x2 y2
    lassign [dict get $pins $output] out_direction out_layer out_x1 out_y1 out_x2 out_y2
    if {$layer ne $out_layer || $y1 != $out_y1 || $y2 != $out_y2} {
      lappend faults "$output $out_layer $out_y1..$out_y2 against $input $layer $y1..$y2"
    }
    if {$x1 != 0 || abs($out_x2 - $die_width) > 0.0005} {
      lappend faults "$input or $output off its edge"
    }
    incr pairs
  }
  if {[llength $faults] || $pairs == 0} {
    error "VIEW-0002 $design.lef: [llength $faults] of $pairs chain pin pairs differ, first [lrange $faults 0 4]"
  }
  puts "$design.lef: $pairs chain pin pairs at the same offset and layer"
  exit
}

# ------------------------------------------------------------------------------
# Constraints of the shift mode
# ------------------------------------------------------------------------------

# OpenSTA has no command that clears the func mode's constraints, so the shift
# mode is read in a session of its own
if {$view eq "shift"} {
  read_views SS
  read_db $::env(VIEWS_ODB)
  read_spef $spef_file

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE shift
  read_sdc $::env(SDC_FILE)
  write_view_sdc $views_dir/${design}_shift.sdc
  exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

read_views $view
read_db $::env(VIEWS_ODB)
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# write_timing_model counts an input's driving cell into its arcs, the clock
# port's into every arc, and the level above counts its own drivers again. So
# each port keeps the transition that its BUFx4 gives here, and loses the
# cell. OpenSTA has no command that removes a driving cell, so an empty one is
# set through its own command layer.
set transitions {}
foreach port [all_inputs] {
  foreach edge {rise fall} {
    foreach side {min max} {
      dict set transitions [get_full_name $port] $edge $side [get_property $port slew_${side}_$edge]
    }
  }
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  dict for {edge sides} [dict get $transitions [get_full_name $port]] {
    dict for {side transition} $sides {
      set_input_transition -$edge -$side $transition $port
    }
  }
}

# The level above sets its own loads, and the SDC's output loads would
# otherwise be counted into the clock-to-output tables a second time. OpenSTA
# keeps the loads that it reduced the parasitics with, so the SPEF is read
# again after the change.
set_load 0.0 [concat [all_inputs] [all_outputs]]
read_spef $spef_file

set corner_tag [string tolower $view]
set liberty    $views_dir/${design}_$corner_tag.lib
write_timing_model -library_name ${design}_$corner_tag -cell_name $design $liberty

# The model gives the supply ports as plain inputs. They become pg_pins at
# the corner's voltage, as in the SRAM views.
set source [open $liberty]
set text   [read $source]
close $source
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER  { set type primary_power;  set level $voltage }
    GROUND { set type primary_ground; set level 0 }
    default { continue }
  }
  append maps "  voltage_map ($name, $level);\n"
  set pg_pin "\n    pg_pin ($name) {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {![regsub "\n\\s*pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $pg_pin text]} {
    error "VIEW-0003 [file tail $liberty]: supply port $name not found"
  }
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$maps" text

# The area is the block's footprint rather than the sum of its cells, and
# the model writes it without a semicolon
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {![regsub {(\n\s*area : )[0-9.]+ *\n} $text "\\1$footprint;\n" text]} {
  error "VIEW-0004 [file tail $liberty]: no cell area"
}

# View and writer in the comment
set late_comment "Late timing model of $design at $view, written by write_timing_model in flow/views.tcl"
if {![regsub {(\n\s*comment\s*:\s*)"[^"]*";} $text "\\1\"$late_comment\";" text]} {
  error "VIEW-0005 [file tail $liberty]: no library comment"
}
set output [open $liberty w]
puts -nonewline $output $text
close $output

compare_ports [file tail $liberty] [liberty_pins $liberty]

# ------------------------------------------------------------------------------
# Early view of the corner
# ------------------------------------------------------------------------------

# write_timing_model gives each clock-to-output arc the latest arrival alone,
# which the level above would also take for hold. The early view is the late
# view with those tables holding the earliest arrival and its transition
# instead, each timed flat at every load of the table. A setup arc is already
# a late figure and a hold arc an early one, and the clock-tree attributes
# carry both, so they stay as they are. Inputs take their early capacitance.

# Clock-to-output tables of a view, as {pin clock table loads}. Any other
# arc to an output would need an early figure too, so it stops the view.
proc output_tables {text} {
  set tables {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type    ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type    ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
        error "VIEW-0006 arc $type to $pin has no early figure"
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
      set loads [lmap value [split $axis ,] {string trim $value}]
    } elseif {[regexp {^\s*values\(} $line] && $type eq "rising_edge"} {
      lappend tables [list $pin $related $table $loads]
    }
  }
  return $tables
}

# Earliest or latest arrival of a transition at an output, from the rising
# edge of one clock, in ps after that edge
proc output_arrival {pin clock edge side} {
  set vertex    [lindex [$pin vertices] 0]
  set paths     [$vertex path_iterator $edge $side]
  set edge_time [[sta::find_clock $clock] time rise]
  set found     ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Value of a one-dimensional table at a load, straight between its points
# and beyond its ends, as the timer reads it
proc table_value {loads values load} {
  set last [expr {[llength $loads] - 2}]
  set index 0
  while {$index < $last && $load > [lindex $loads [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $loads $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc port_net {port} {
  return [[[sta::get_port_pin $port] term] net]
}

set tables [output_tables $text]
if {![llength $tables]} {
  error "VIEW-0007 [file tail $liberty]: no clock-to-output arcs"
}

# The model was timed without the SDC's derates, and so are the figures here
unset_timing_derate
sta::find_timing 1

set scene  [sta::cmd_scene]
set ports  {}
set inputs {}
set wires  {}
foreach port [all_outputs] {
  dict set ports [get_full_name $port] $port
  dict set wires [get_full_name $port] [sta::capacitance_sta_ui [[port_net $port] capacitance $scene max]]
}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] $port
}

# Latest arrivals at the ports' own loads, where the model's tables hold the
# latest arrival itself. They show that this session times as the model did.
set figures {}
foreach table $tables {
  lassign $table name clock kind
  if {[string match cell_* $kind]} {
    set edge [expr {[string match *rise $kind] ? "rise" : "fall"}]
    set late [output_arrival [sta::get_port_pin [dict get $ports $name]] $clock $edge max]
    if {$late eq ""} {
      error "VIEW-0008 no arrival at $name from $clock for a $edge transition"
    }
    dict set figures [list $name $clock late_$kind] $late
  }
}

# Every load of the tables in turn. A table's load is the output net's total
# capacitance, so each port gets the load less its own wire. The SPEF is read
# again after each change of the loads.
set loads [lsort -real -unique [concat {*}[lmap table $tables {lindex $table 3}]]]
foreach load $loads {
  dict for {name port} $ports {
    set_load [expr {max(0.0, $load - [dict get $wires $name])}] $port
  }
  read_spef $spef_file
  sta::find_timing 1
  puts [format "early view: load %s fF timed at %s" $load [clock format [clock seconds] -format %T]]
  foreach table $tables {
    lassign $table name clock kind table_loads
    if {$load ni $table_loads} {
      continue
    }
    set port [dict get $ports $name]
    set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
    if {[string match cell_* $kind]} {
      set early [output_arrival [sta::get_port_pin $port] $clock $edge min]
      if {$early eq ""} {
        error "VIEW-0008 no arrival at $name from $clock for a $edge transition"
      }
    } else {
      set early [get_property $port slew_min_$edge]
    }
    dict set figures [list $name $clock $kind $load] $early
  }
}

# Early tables in place of the late ones
file mkdir $views_dir/reports
set table_report [open $views_dir/reports/early_$corner_tag.tsv w]
puts $table_report [join {pin clock table load_fF early late} \t]
set early_text {}
set worst_late 0.0
set above_late {}
set pin    ""
set input  0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type    ""
    set input   0
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin     ""
    set input   0
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type    ""
  } elseif {[regexp {^\s*direction\s*:\s*input;} $line]} {
    set input [expr {$pin ne ""}]
  } elseif {$input && [regexp {^(\s*capacitance\s*:\s*)[0-9.]+;} $line -> head]} {
    set net  [port_net [dict get $inputs $pin]]
    set line [format "%s%.4f;" $head [sta::capacitance_sta_ui [$net capacitance $scene min]]]
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> kind]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
    set table_loads [lmap value [split $axis ,] {string trim $value}]
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail] && $type eq "rising_edge"} {
    set late_values [lmap value [split $values ,] {string trim $value}]
    set early {}
    foreach load $table_loads late $late_values {
      set value [dict get $figures [list $pin $related $kind $load]]
      lappend early [format %.5f $value]
      puts $table_report [join [list $pin $related $kind $load [format %.5f $value] $late] \t]
      if {[string match cell_* $kind] && $value > $late} {
        lappend above_late "$pin $kind $load"
      }
    }
    if {[string match cell_* $kind]} {
      set model [table_value $table_loads $late_values [dict get $wires $pin]]
      set timed [dict get $figures [list $pin $related late_$kind]]
      set worst_late [expr {max($worst_late, abs($model - $timed))}]
    }
    set line "$head[join $early ,]$tail"
  }
  lappend early_text $line
}
set early_text [join $early_text \n]
close $table_report

set early_liberty $views_dir/${design}_${corner_tag}_early.lib
set early_comment "Early timing model of $design at $view, generated by flow/views.tcl from ${design}_$corner_tag.lib with the earliest flat clock-to-output arrivals"
regsub {(\n\s*comment\s*:\s*)"[^"]*";} $early_text "\\1\"$early_comment\";" early_text
if {![regsub {^library \(([^)]+)\)} $early_text "library (\\1_early)" early_text]} {
  error "VIEW-0009 [file tail $liberty]: no library name"
}
set output [open $early_liberty w]
puts -nonewline $output $early_text
close $output

compare_ports [file tail $early_liberty] [liberty_pins $early_liberty]
puts [format "%s: %d clock-to-output tables at %d loads" [file tail $early_liberty] [llength $tables] [llength $loads]]
puts [format "%s: latest arrival at each port's own load within %.3f ps of the late view" \
  [file tail $early_liberty] $worst_late]
puts "[file tail $early_liberty]: [llength $above_late] entries above the late view [lrange $above_late 0 4]"
