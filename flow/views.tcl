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
set output [open $liberty w]
puts -nonewline $output $text
close $output

compare_ports [file tail $liberty] [liberty_pins $liberty]
