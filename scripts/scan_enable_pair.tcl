# ==============================================================================
# scan_enable_pair.tcl
# Flat pair scan enable timing in shift, one corner
# ==============================================================================

# sta -exit scripts/scan_enable_pair.tcl, with PAIR_CORNER (SS or FF),
# BLOCK_NETLIST, BLOCK_SPEF, TOP_NETLIST, TOP_SPEF, PAIR_SDC, CHECK_CLOCK_TREE
# and CHECK_REPORT in the environment besides the flow's settings. A SPEF
# named "none" leaves that level without parasitics.

set failures 0
set lines    {}

proc verdict {item passed detail} {
  lappend ::lines [format "%-4s %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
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

foreach name {PAIR_CORNER BLOCK_NETLIST BLOCK_SPEF TOP_NETLIST TOP_SPEF PAIR_SDC CHECK_CLOCK_TREE CHECK_REPORT MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict settings 0 "$name is not set"
    finish
  }
}
if {$::env(CHECK_CLOCK_TREE) ni {0 1}} {
  verdict settings 0 "CHECK_CLOCK_TREE is $::env(CHECK_CLOCK_TREE), not 0 or 1"
  finish
}
set corner $::env(PAIR_CORNER)
if {$corner ni {SS FF} || ![info exists ::env(${corner}_LIBS)]} {
  verdict settings 0 "corner $corner unknown"
  finish
}
set inputs [concat $::env(BLOCK_NETLIST) $::env(TOP_NETLIST) $::env(PAIR_SDC) $::env(${corner}_LIBS) $::env(MACRO_LIBS)]
foreach spef [list $::env(BLOCK_SPEF) $::env(TOP_SPEF)] {
  if {$spef ne "none"} {
    lappend inputs $spef
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    verdict inputs 0 "$file does not exist"
    finish
  }
}

sta::set_thread_count 2

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

step libraries
lassign [gate_liberty $::env(${corner}_LIBS) [file rootname $::env(CHECK_REPORT)]_liberty] libraries conditions

# The kit's timing groups on output ports, warned once for each
suppress_msg 1212
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}

step netlists
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design gldpc_pair]} {
  verdict link 0 "gldpc_pair does not link"
  finish
}

set copies {u_dec0 u_dec1}
foreach copy $copies {
  if {[llength [get_cells -quiet $copy]] != 1} {
    verdict link 0 "no instance $copy"
    finish
  }
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# A SPEF that names a pin or net the netlist lacks only warns, so its
# warnings are kept for a verdict
set spef_warnings {}
proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    verdict parasitics 0 "[lindex $args end]: $message"
    finish
  }
  foreach line [split $text \n] {
    if {[string match Warning* $line]} {
      lappend ::spef_warnings $line
    }
  }
}

step parasitics
if {$::env(BLOCK_SPEF) ne "none"} {
  foreach copy $copies {
    read_parasitics -path $copy $::env(BLOCK_SPEF)
  }
}
if {$::env(TOP_SPEF) ne "none"} {
  read_parasitics $::env(TOP_SPEF)
}

set ::SIGNOFF_MODE     shift
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(PAIR_SDC)

# The top's SDC leaves out the SRAMs inside the copies, which have a typical
# view only; they take the block's 10% derate each way
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# The SDC's port loads are timed wrongly until the top's SPEF is read again
if {$::env(TOP_SPEF) ne "none"} {
  read_parasitics $::env(TOP_SPEF)
}

lappend lines "mode shift, corner $corner, flat pair, SDC $::env(PAIR_SDC)"
lappend lines "block netlist $::env(BLOCK_NETLIST), parasitics $::env(BLOCK_SPEF)"
lappend lines "top netlist   $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
lappend lines "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], clock gates read without the condition on their clock arc ($conditions arcs)"
lappend lines "The farthest SE pin of each copy is the one with the latest arrival from scan_en at this corner,"
lappend lines "by delay and not by placement, since the flat pair is read from netlists."

# ------------------------------------------------------------------------------
# Scan flops and clock gates
# ------------------------------------------------------------------------------

set se_pins [dict create]
set d_pins  [dict create]
set total   0
foreach copy $copies {
  set flops [get_cells -quiet -filter "ref_name =~ SDF*" $copy/*]
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" $copy/*]
  dict set se_pins $copy [cell_pins $flops SE]
  dict set d_pins  $copy [cell_pins $flops D]
  incr total [llength $flops]
  lappend lines "$copy: [llength $flops] scan flops (SDF*), [llength $gates] clock gates (ICG*) in the netlist"
  verdict "scan flops $copy" [expr {[llength $flops] && [llength [dict get $se_pins $copy]] == [llength $flops]}] \
    "[llength [dict get $se_pins $copy]] SE pins on [llength $flops] scan flops"

  # The gates' test enables are tied to test_mode
  set gate_pins [cell_pins $gates SE]
  set off       {}
  foreach pin $gate_pins {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      lappend off [get_full_name $pin]
    }
  }
  verdict "gate enables $copy" [expr {[llength $gate_pins] && ![llength $off]}] \
    "[expr {[llength $gate_pins] - [llength $off]}] of [llength $gate_pins] clock gate SE pins at 1 [lrange $off 0 2]"
}
lappend lines "$total scan flops in both copies"
lappend lines ""

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

step "scan enable"
sta::worst_slack_cmd max
set setup_ends [worst_ends max -from [get_ports scan_en]]
set hold_ends  [worst_ends min -from [get_ports scan_en]]

set others  $setup_ends
set latest  {}
foreach copy $copies {
  lappend latest [judge_scan_enable "SE $corner $copy" [dict get $se_pins $copy] $setup_ends $hold_ends]
  foreach pin [dict get $se_pins $copy] {
    dict unset others [get_full_name $pin]
  }
}
lappend lines "     [dict size $others] other endpoints reached from scan_en [lrange [dict keys $others] 0 2]"
lappend lines ""

set details ""
foreach copy $copies pin $latest {
  if {$pin ne ""} {
    set details [report_scan_enable_path "farthest by delay, $copy:" $pin $setup_ends $hold_ends $details]
  }
}
lappend lines ""

# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

step capture
foreach copy $copies {
  judge_capture "D $corner $copy" [dict get $d_pins $copy]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Only drivers with no parasitics at all count, and only on a level whose
# SPEF was read. The listing looks up nets of unconnected outputs, which
# warns once for each.
step annotation
suppress_msg 101
set unannotated [unannotated_drivers [file rootname $::env(CHECK_REPORT)]_annotation.txt]
unsuppress_msg 101
set judged {}
foreach name $unannotated {
  set inside [expr {[lindex [split $name /] 0] in $copies}]
  set spef   [expr {$inside ? $::env(BLOCK_SPEF) : $::env(TOP_SPEF)}]
  if {$spef ne "none"} {
    lappend judged $name
  }
}
verdict parasitics [expr {![llength $judged]}] \
  "[llength $judged] drivers of loaded nets without parasitics [lrange $judged 0 3]"
verdict "parasitics names" [expr {![llength $spef_warnings]}] \
  "[llength $spef_warnings] warnings reading SPEF [lindex $spef_warnings 0]"

lappend lines "" "Paths from scan_en to the SE pins above:" $details
finish
