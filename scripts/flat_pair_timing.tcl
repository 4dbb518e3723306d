# ==============================================================================
# flat_pair_timing.tcl
# Flat timing of the two-instance top, one mode and corner
# ==============================================================================

# sta -exit scripts/flat_pair_timing.tcl, with PAIR_MODE (func or shift),
# PAIR_CORNER (SS or FF), BLOCK_NETLIST, BLOCK_SPEF, TOP_NETLIST, TOP_SPEF,
# PAIR_SDC and CHECK_REPORT in the environment besides the flow's settings.
# A SPEF named "none" leaves that level without parasitics.

set failures 0
set lines    {}

proc verdict {item passed detail} {
  lappend ::lines [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set report [open $::env(CHECK_REPORT) w]
  puts $report [join $::lines \n]
  puts $report [expr {$::failures ? "FLAT PAIR TIMING FAIL ($::failures)" : "FLAT PAIR TIMING PASS"}]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

foreach name {PAIR_MODE PAIR_CORNER BLOCK_NETLIST BLOCK_SPEF TOP_NETLIST TOP_SPEF PAIR_SDC CHECK_REPORT MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict settings 0 "$name is not set"
    finish
  }
}
set mode   $::env(PAIR_MODE)
set corner $::env(PAIR_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF} || ![info exists ::env(${corner}_LIBS)]} {
  verdict settings 0 "mode $mode or corner $corner unknown"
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
# Libraries
# ------------------------------------------------------------------------------

source [file dirname [info script]]/gate_liberty.tcl
lassign [gate_liberty $::env(${corner}_LIBS) [file rootname $::env(CHECK_REPORT)]_liberty] libraries conditions

# The kit's timing groups on output ports, warned once for each
suppress_msg 1212
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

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

# A SPEF that names a pin or net the netlist lacks only warns, and leaves
# that net partly annotated, so its warnings are kept for a verdict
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

if {$::env(BLOCK_SPEF) ne "none"} {
  foreach copy $copies {
    read_parasitics -path $copy $::env(BLOCK_SPEF)
  }
}
if {$::env(TOP_SPEF) ne "none"} {
  read_parasitics $::env(TOP_SPEF)
}

# Checks that sign-off times
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Port budgets count from the mean clock arrival at the registers, which all
# lie inside the copies. Read flat, at_mean_arrival sees them; the pair's own
# sign-off reads the copies as hardened blocks and counts from the clock ports
# instead, so this check stands in for its port timing.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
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

lappend lines "mode $mode, corner $corner, SDC $::env(PAIR_SDC)"
lappend lines "block netlist $::env(BLOCK_NETLIST), parasitics $::env(BLOCK_SPEF)"
lappend lines "top netlist   $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
lappend lines "clock gates read without the condition on their clock arc ($conditions arcs)"
lappend lines "The top's port budgets count from the copies' mean register arrival, which the pair's own sign-off cannot see."
lappend lines "Each path counts in one part: inside a copy, across the seam from u_dec0 to"
lappend lines "u_dec1, or through the top's own ports and cells."
lappend lines ""

# ------------------------------------------------------------------------------
# Test controls and clocks
# ------------------------------------------------------------------------------

# Enables inside each copy. Func holds every SE pin at 0. Shift holds the
# clock gates' SE pins at 1 through test_mode and leaves the scan flops' SE
# pins free, since scan_en is timed there.
set gate_value [expr {$mode eq "shift" ? "1" : "0"}]
set flop_value [expr {$mode eq "shift" ? "X" : "0"}]
set held       [expr {$mode eq "shift" ? "gates at 1, scan flops free" : "gates and scan flops at 0"}]
foreach copy $copies {
  set enables [get_pins -quiet $copy/*/SE]
  set gates   0
  set flops   0
  set off     {}
  foreach pin $enables {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      incr gates
      set wanted $gate_value
    } elseif {[string match SDF* $cell]} {
      incr flops
      set wanted $flop_value
    } else {
      set wanted none
    }
    if {[sta::pin_sim_logic_value $pin] ne $wanted} {
      lappend off [get_full_name $pin]
    }
  }
  verdict "test controls $copy" [expr {$gates && $flops && ![llength $off]}] \
    "[expr {[llength $enables] - [llength $off]}] of [llength $enables] SE pins as mode $mode holds them ($held), $gates clock gates, $flops scan flops [lrange $off 0 2]"
}

# Registers with no arrival on their active edge. The pins behind a gate that
# passes no rising edge still list its clock, so arrivals are counted instead.
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# A slack query brings the arrivals up to date first
sta::worst_slack_cmd max
set unclocked [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator [active_edge $vertex] max]
  set found  [$paths has_next]
  $paths finish
  if {!$found} {
    dict lappend unclocked [lindex [split [get_full_name $pin] /] 0] [get_full_name $pin]
  }
}
foreach copy $copies {
  set names [expr {[dict exists $unclocked $copy] ? [dict get $unclocked $copy] : {}}]
  verdict "clocks $copy" [expr {![llength $names]}] \
    "[llength $names] register clock pins without a clock edge [lrange $names 0 2]"
}

# ------------------------------------------------------------------------------
# Seam
# ------------------------------------------------------------------------------

# Each chain and scan input of u_dec1 joins u_dec0 and nothing else
set seam_pins [get_pins -quiet {u_dec1/llr_in_* u_dec1/data_in_* u_dec1/scan_in*}]
set strays    {}
foreach pin $seam_pins {
  set net    [get_nets -quiet -of_objects $pin]
  set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  set names  [lmap other $others {get_full_name $other}]
  if {![llength [lsearch -all -glob $names u_dec0/*]] || [llength [lsearch -all -not -glob $names u_dec?/*]]} {
    lappend strays [get_full_name $pin]
  }
}
verdict "seam nets" [expr {[llength $seam_pins] && ![llength $strays]}] \
  "[expr {[llength $seam_pins] - [llength $strays]}] of [llength $seam_pins] chain and scan inputs of u_dec1 joined to u_dec0 alone [lrange $strays 0 2]"

# ------------------------------------------------------------------------------
# Slack by part
# ------------------------------------------------------------------------------

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc level {pin} {
  if {[$pin is_top_level_port]} {
    return top
  }
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {$first in $::copies ? $first : "top"}]
}

proc part {start end} {
  set from [level $start]
  set to   [level $end]
  if {$from eq "top" || $to eq "top"} {
    return top
  }
  if {$from eq $to} {
    return $from
  }
  return seam
}

# Worst path to every endpoint from each group of startpoints, so that each
# endpoint counts once in every part that reaches it
proc part_slacks {side} {
  set found [dict create]
  set groups [list [all_inputs -no_clocks]]
  foreach copy $::copies {
    lappend groups [get_cells $copy/*]
  }
  foreach group $groups {
    foreach path_end [find_timing_paths -from $group -path_delay $side \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set start [[[$path_end path] start_path] pin]
      set end   [$path_end pin]
      set name  [part $start $end]
      set slack [$path_end slack]
      if {![dict exists $found $name]} {
        dict set found $name [dict create count 0 total 0.0 worst $slack start $start end $end backward 0]
      }
      set entry [dict get $found $name]
      dict incr entry count
      if {$slack < 0} {
        dict set entry total [expr {[dict get $entry total] + $slack}]
      }
      if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry start $start
        dict set entry end   $end
      }
      if {$name eq "seam" && [level $start] ne "u_dec0"} {
        dict incr entry backward
      }
      dict set found $name $entry
    }
  }
  return $found
}

set worst_paths {}
foreach {check side} {setup max hold min} {
  set parts [part_slacks $side]
  set least ""
  foreach name [concat $copies seam top] {
    if {![dict exists $parts $name]} {
      verdict "$check $name" 0 "no timed path"
      continue
    }
    set entry [dict get $parts $name]
    set worst [dict get $entry worst]
    if {$least eq "" || $worst < $least} {
      set least $worst
    }
    set backward [dict get $entry backward]
    verdict "$check $mode $corner $name" [expr {$worst >= 0.0 && !$backward}] \
      [format "WNS %8.1f ps  TNS %10.1f ps  %6d endpoints" [ps $worst] [ps [dict get $entry total]] [dict get $entry count]]
    lappend lines "     worst [get_full_name [dict get $entry start]] -> [get_full_name [dict get $entry end]]"
    if {$backward} {
      lappend lines "     $backward seam paths start in u_dec1"
    }
    lappend worst_paths $side [dict get $entry start] [dict get $entry end]
  }

  # Every endpoint of the design must fall in some part, so the design's worst
  # slack must be that of the worst part, within 0.01 ps
  set overall [sta::worst_slack_cmd $side]
  verdict "$check $mode $corner all" [expr {$overall >= 0.0 && $least ne "" && $overall >= $least - 1e-14}] \
    [format "WNS %8.1f ps  TNS %10.1f ps" [ps $overall] [ps [sta::total_negative_slack_cmd $side]]]
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set details [file rootname $::env(CHECK_REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $details
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $details
foreach {side start end} $worst_paths {
  report_checks -from $start -to $end -path_delay $side \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $details
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A net that crosses into a copy keeps the parasitics of each level on its own
# side, so only drivers with none at all count. The listing looks up nets of
# unconnected outputs, which warns once for each.
source [file dirname [info script]]/annotation.tcl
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

finish
