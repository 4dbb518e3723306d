# ==============================================================================
# scan_enable_paths.tcl
# Scan enable and capture paths of the scan flops in shift
# ==============================================================================

# The calling script defines verdict and the list ::lines

set ::started [clock seconds]

# Progress in the session's log
proc step {name} {
  puts "scan enable timing: $name, [expr {[clock seconds] - $::started}] s"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Input pins of the given cells with the given Liberty name
proc cell_pins {cells name} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq $name} {
      lappend found $pin
    }
  }
  return $found
}

# Worst path to each endpoint, as a dict of endpoint name to slack, data
# arrival and startpoint name
proc worst_ends {side args} {
  set ends [dict create]
  foreach path_end [find_timing_paths {*}$args -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set start [[[$path_end path] start_path] pin]
    dict set ends [get_full_name [$path_end pin]] \
      [list [$path_end slack] [$path_end data_arrival_time] [get_full_name $start]]
  }
  return $ends
}

# Every SE pin must have a timed path from scan_en at setup and hold, with no
# negative slack. The result is the pin with the latest arrival.
proc judge_scan_enable {label pins setup_ends hold_ends} {
  set latest ""
  foreach {check ends} [list setup $setup_ends hold $hold_ends] {
    set timed   0
    set missing {}
    set worst   ""
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $ends $name] || [lindex [dict get $ends $name] 2] ne "scan_en"} {
        lappend missing $name
        continue
      }
      incr timed
      lassign [dict get $ends $name] slack arrival
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
      if {$check eq "setup" && ($latest eq "" || $arrival > [lindex $latest 0])} {
        set latest [list $arrival $name]
      }
    }
    verdict "$label $check paths" [expr {$timed && ![llength $missing]}] \
      "$timed of [llength $pins] scan flop SE pins timed from scan_en [lrange $missing 0 2]"
    if {$worst eq ""} {
      verdict "$label $check slack" 0 "no timed path from scan_en"
      continue
    }
    verdict "$label $check slack" [expr {[lindex $worst 0] >= 0.0}] \
      [format "worst %.1f ps at %s" [ps [lindex $worst 0]] [lindex $worst 1]]
  }
  return [lindex $latest 1]
}

# Setup and hold from scan_en to one SE pin, with the full path
proc report_scan_enable_path {title pin setup_ends hold_ends details} {
  set figures {}
  foreach {check ends} [list setup $setup_ends hold $hold_ends] {
    if {[dict exists $ends $pin]} {
      lassign [dict get $ends $pin] slack arrival
      lappend figures [format "%s slack %.1f ps, arrival %.1f ps" $check [ps $slack] [ps $arrival]]
    } else {
      lappend figures "$check not timed"
    }
  }
  lappend ::lines "$title $pin, [join $figures {; }]"
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -from [get_ports scan_en] -to [get_pins $pin] -path_delay $side \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
    append details [sta::redirect_string_end]
  }
  return $details
}

# Capture through the D inputs: every D pin that case analysis leaves free
# must be timed at setup and hold
proc judge_capture {label pins} {
  set free {}
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend free $pin
    }
  }
  set held [expr {[llength $pins] - [llength $free]}]
  foreach {check side} {setup max hold min} {
    set ends    [worst_ends $side -to $free]
    set missing {}
    set worst   ""
    foreach pin $free {
      set name [get_full_name $pin]
      if {![dict exists $ends $name]} {
        lappend missing $name
        continue
      }
      set slack [lindex [dict get $ends $name] 0]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
    }
    set timed [expr {[llength $free] - [llength $missing]}]
    set detail "$timed of [llength $free] free D pins timed ($held held constant)"
    if {$worst ne ""} {
      append detail [format ", worst %.1f ps at %s" [ps [lindex $worst 0]] [lindex $worst 1]]
    }
    verdict "$label capture $check" [expr {$timed && ![llength $missing] && [lindex $worst 0] >= 0.0}] \
      "$detail [lrange $missing 0 2]"
  }
}
