# ==============================================================================
# scan_enable_timing.tcl
# Block scan enable timing in shift, one corner
# ==============================================================================

# openroad -exit scripts/scan_enable_timing.tcl, with CHECK_ODB, CHECK_CORNER
# (SS or FF), CHECK_PARASITICS (a SPEF file, or "placement" for an unrouted
# database), CHECK_CLOCK_TREE (1 once the clock tree is built) and
# CHECK_REPORT in the environment besides the flow's settings

set failures 0
set lines    {}

proc verdict {item passed detail} {
  lappend ::lines [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  lappend ::lines "session [expr {[clock seconds] - $::started}] s"
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set report [open $::env(CHECK_REPORT) w]
  puts $report [join $::lines \n]
  puts $report [expr {$::failures ? "SCAN ENABLE TIMING FAIL ($::failures)" : "SCAN ENABLE TIMING PASS"}]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

source [file dirname [info script]]/scan_enable_paths.tcl
source [file dirname [info script]]/gate_liberty.tcl
source [file dirname [info script]]/annotation.tcl

foreach name {CHECK_ODB CHECK_CORNER CHECK_PARASITICS CHECK_CLOCK_TREE CHECK_REPORT SDC_FILE PLATFORM_DIR MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict settings 0 "$name is not set"
    finish
  }
}
if {$::env(CHECK_CLOCK_TREE) ni {0 1}} {
  verdict settings 0 "CHECK_CLOCK_TREE is $::env(CHECK_CLOCK_TREE), not 0 or 1"
  finish
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF} || ![info exists ::env(${corner}_LIBS)]} {
  verdict settings 0 "no Liberty list for corner $corner"
  finish
}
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

sta::set_thread_count 2

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

step libraries
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
lassign [gate_liberty $::env(${corner}_LIBS) [file rootname $::env(CHECK_REPORT)]_liberty] libraries conditions
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}

step database
read_db $::env(CHECK_ODB)

set ::SIGNOFF_MODE     shift
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(SDC_FILE)

step parasitics

# The SDC's loads come first, since a later set_load is timed wrongly until
# the SPEF is read again
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

lappend lines "mode shift, corner $corner, database $::env(CHECK_ODB)"
lappend lines "parasitics $parasitics, SDC $::env(SDC_FILE), clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
lappend lines "clock gates read without the condition on their clock arc ($conditions arcs)"

# ------------------------------------------------------------------------------
# Scan flops and clock gates
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
set gates      [get_cells -quiet -filter "ref_name =~ ICG*" *]
set unplaced   {}
foreach cell $scan_flops {
  if {![[sta::sta_to_db_inst $cell] isPlaced]} {
    lappend unplaced [get_full_name $cell]
  }
}
set se_pins [cell_pins $scan_flops SE]
lappend lines "[llength $scan_flops] scan flops (SDF*) and [llength $gates] clock gates (ICG*) in the netlist"
lappend lines ""

verdict "scan flops" [expr {[llength $scan_flops] && [llength $se_pins] == [llength $scan_flops]}] \
  "[llength $se_pins] SE pins on [llength $scan_flops] scan flops"

step annotation
set unannotated {}

# Before the clock tree the clock nets are ideal, so they need no parasitics
foreach name [unannotated_drivers [file rootname $::env(CHECK_REPORT)]_annotation.txt] {
  set pin [sta::find_pin $name]
  if {!$::clock_tree_built && $pin ne "NULL" && [sta::is_ideal_clock $pin]} {
    continue
  }
  lappend unannotated $name
}
verdict parasitics [expr {![llength $unannotated]}] \
  "[llength $unannotated] drivers of loaded nets without parasitics [lrange $unannotated 0 3]"

# The gates' test enables are tied to test_mode
set gate_pins [cell_pins $gates SE]
set off       {}
foreach pin $gate_pins {
  if {[sta::pin_sim_logic_value $pin] ne "1"} {
    lappend off [get_full_name $pin]
  }
}
verdict "gate enables" [expr {[llength $gate_pins] && ![llength $off]}] \
  "[expr {[llength $gate_pins] - [llength $off]}] of [llength $gate_pins] clock gate SE pins at 1 [lrange $off 0 2]"

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

step "scan enable"
sta::worst_slack_cmd max
set setup_ends [worst_ends max -from [get_ports scan_en]]
set hold_ends  [worst_ends min -from [get_ports scan_en]]
set latest     [judge_scan_enable "SE $corner" $se_pins $setup_ends $hold_ends]

set others $setup_ends
foreach pin $se_pins {
  dict unset others [get_full_name $pin]
}
lappend lines "     [dict size $others] other endpoints reached from scan_en [lrange [dict keys $others] 0 2]"

# Farthest SE pin from the port, as the Manhattan distance between the port's
# pin shape and the SE pin's shape
step distance
set port [$block findBTerm scan_en]
set box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
set micron [$block getDbUnitsPerMicron]
set farthest ""
foreach pin $se_pins {
  set shape [[sta::sta_to_db_pin $pin] getBBox]
  set distance [expr {(abs(([$shape xMin] + [$shape xMax]) / 2.0 - $port_x) +
                       abs(([$shape yMin] + [$shape yMax]) / 2.0 - $port_y)) / $micron}]
  if {$farthest eq "" || $distance > [lindex $farthest 0]} {
    set farthest [list $distance [get_full_name $pin]]
  }
}
if {$farthest eq ""} {
  verdict placement 0 "no SE pin to measure"
} else {
  verdict placement [expr {![llength $unplaced]}] \
    [format "%d scan flops unplaced, farthest SE pin %.1f um from the scan_en pin" [llength $unplaced] [lindex $farthest 0]]
}

lappend lines ""
set details ""
if {$farthest ne ""} {
  set details [report_scan_enable_path "farthest by placement:" [lindex $farthest 1] $setup_ends $hold_ends $details]
}
if {$latest ne ""} {
  set details [report_scan_enable_path "farthest by delay:    " $latest $setup_ends $hold_ends $details]
}
lappend lines ""

# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

step capture
judge_capture "D $corner" [cell_pins $scan_flops D]

lappend lines "" "Paths from scan_en to the SE pins above:" $details
finish
