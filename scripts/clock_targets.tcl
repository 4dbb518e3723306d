# ==============================================================================
# clock_targets.tcl
# Clock insertion delay and skew at one corner
# ==============================================================================

# openroad -exit scripts/clock_targets.tcl, with CHECK_ODB, CHECK_CORNER (SS, TT
# or FF), CHECK_PARASITICS (a SPEF file, or "placement" for an unrouted database)
# and CHECK_REPORT in the environment besides the flow's settings

set insertion_limit 350.0
set skew_limit      80.0

set failures 0
set lines    {}

proc verdict {item passed detail} {
  lappend ::lines [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set report [open $::env(CHECK_REPORT) w]
  puts $report [join $::lines \n]
  puts $report [expr {$::failures ? "CLOCK TARGETS FAIL ($::failures)" : "CLOCK TARGETS PASS"}]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_PARASITICS CHECK_REPORT SDC_FILE PLATFORM_DIR MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict settings 0 "$name is not set"
    finish
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF} || ![info exists ::env(${corner}_LIBS)]} {
  verdict settings 0 "no Liberty list for corner $corner"
  finish
}

# The targets hold at SS and FF. TT is measured for the chip's clock
# balancing and reported without a verdict on the limits.
set judged [expr {$corner in {SS FF}}]

foreach file [concat $::env(CHECK_ODB) $::env(SDC_FILE) $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  if {![file exists $file]} {
    verdict inputs 0 "$file does not exist"
    finish
  }
}
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics ne "placement" && ![file exists $parasitics]} {
  verdict inputs 0 "$parasitics does not exist"
  finish
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set ::SIGNOFF_MODE      func
set ::clock_tree_built  1
read_sdc $::env(SDC_FILE)

# The SDC's loads come first, since a later set_load is timed wrongly until
# the SPEF is read again
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Arrivals are nominal, so the OCV derates of the SDC are taken off
unset_timing_derate

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Latest arrival of a rising transition at a pin, from either source edge of
# the clock, less that edge's time
proc rise_arrival {pin clock} {
  set latest  ""
  set vertex  [lindex [$pin vertices] 0]
  set paths   [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

sta::worst_slack_cmd max

# Sinks: register and SRAM clock pins. Clock gates are no sinks; the
# registers behind them are.
set sinks {}
set gates 0
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    incr gates
    continue
  }
  lappend sinks $pin
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set sinks [lsort -unique $sinks]

lappend lines "corner $corner, parasitics $parasitics, database $::env(CHECK_ODB)"
lappend lines "Insertion delay is the latest arrival of a rising clock transition at a register or SRAM"
lappend lines "clock pin, less the arrival at the clock port, without OCV derates. Skew is the latest less"
lappend lines "the earliest of those arrivals. Clock gates are not sinks; the registers behind them are."
lappend lines "[llength $sinks] sinks, $gates clock gates left out"
if {!$judged} {
  lappend lines "Targets apply at SS and FF; the figures at $corner are reported, not judged."
}
lappend lines ""

source [file dirname [info script]]/annotation.tcl
set unannotated [unannotated_drivers [file rootname $::env(CHECK_REPORT)]_annotation.txt]
verdict parasitics [expr {![llength $unannotated]}] \
  "[llength $unannotated] drivers of loaded nets without parasitics [lrange $unannotated 0 3]"

foreach clock {clk axi_clk} {
  set port_arrival [rise_arrival [sta::find_pin $clock] $clock]
  if {$port_arrival eq ""} {
    verdict "$clock arrival" 0 "no arrival at the port $clock"
    continue
  }
  set count    0
  set earliest ""
  set latest   ""
  foreach pin $sinks {
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    set time [expr {$time - $port_arrival}]
    incr count
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [sta::get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [sta::get_full_name $pin]]
    }
  }
  if {!$count} {
    verdict "$clock sinks" 0 "no register reached by $clock"
    continue
  }
  set insertion [sta::time_sta_ui [lindex $latest 0]]
  set skew      [sta::time_sta_ui [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  lappend lines [format "%-8s %6d sinks  earliest %6.1f ps  %s" $clock $count \
    [sta::time_sta_ui [lindex $earliest 0]] [lindex $earliest 1]]
  lappend lines [format "%-8s %6s        latest   %6.1f ps  %s" $clock "" $insertion [lindex $latest 1]]
  if {!$judged} {
    lappend lines [format "%-4s %-24s %.1f ps, reported only" "" "$clock insertion $corner" $insertion]
    lappend lines [format "%-4s %-24s %.1f ps, reported only" "" "$clock skew $corner" $skew]
    continue
  }
  verdict "$clock insertion $corner" [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps, target at most %.0f" $insertion $insertion_limit]
  verdict "$clock skew $corner" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, target at most %.0f" $skew $skew_limit]
}

finish
