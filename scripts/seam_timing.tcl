# ==============================================================================
# seam_timing.tcl
# Seam of the two-instance top timed from the block's views
# ==============================================================================

# sta -exit scripts/seam_timing.tcl, with SEAM_MODE (func or shift),
# SEAM_CORNER (SS or FF), SEAM_VIEWS, BLOCK_LIBS, BLOCK_EARLY_LIBS,
# TOP_NETLIST, TOP_SPEF, PAIR_SDC and CHECK_REPORT in the environment besides
# the flow's settings. SEAM_VIEWS "early" reads the block's early view for
# min analysis and its late view for max analysis, as the level above should;
# "late" reads the late view alone, as the pair's sign-off run does. A SPEF
# named "none" leaves the top without parasitics.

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
  puts $report [expr {$::failures ? "SEAM TIMING FAIL ($::failures)" : "SEAM TIMING PASS"}]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

foreach name {SEAM_MODE SEAM_CORNER SEAM_VIEWS BLOCK_LIBS BLOCK_EARLY_LIBS TOP_NETLIST TOP_SPEF PAIR_SDC CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict settings 0 "$name is not set"
    finish
  }
}
set mode   $::env(SEAM_MODE)
set corner $::env(SEAM_CORNER)
set views  $::env(SEAM_VIEWS)
if {$mode ni {func shift} || $corner ni {SS FF} || $views ni {early late}
    || ![info exists ::env(${corner}_LIBS)]} {
  verdict settings 0 "mode $mode, corner $corner or views $views unknown"
  finish
}

# The block's views of the corner, named *_ss.lib and *_ss_early.lib
set tag   [string tolower $corner]
set late  [lsearch -inline -glob $::env(BLOCK_LIBS) *_$tag.lib]
set early [lsearch -inline -glob $::env(BLOCK_EARLY_LIBS) *_${tag}_early.lib]
set inputs [concat $late $::env(TOP_NETLIST) $::env(PAIR_SDC) $::env(${corner}_LIBS)]
if {$views eq "early"} {
  lappend inputs $early
}
if {$::env(TOP_SPEF) ne "none"} {
  lappend inputs $::env(TOP_SPEF)
}
if {$late eq "" || ($views eq "early" && $early eq "")} {
  verdict inputs 0 "no $corner view of the block among [concat $::env(BLOCK_LIBS) $::env(BLOCK_EARLY_LIBS)]"
  finish
}
foreach file $inputs {
  if {![file exists $file]} {
    verdict inputs 0 "$file does not exist"
    finish
  }
}

sta::set_thread_count 2

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The kit's timing groups on output ports, warned once for each
suppress_msg 1212
foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
if {$views eq "early"} {
  read_liberty -max $late
  read_liberty -min $early
} else {
  read_liberty $late
}

read_verilog $::env(TOP_NETLIST)
if {![link_design gldpc_pair]} {
  verdict link 0 "gldpc_pair does not link"
  finish
}
foreach copy {u_dec0 u_dec1} {
  if {[get_property [get_cells -quiet $copy] ref_name] ne "gldpc_dec"} {
    verdict link 0 "$copy is not an instance of the block's view"
    finish
  }
}

# The SDC's port loads are timed wrongly until the SPEF is read again
if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
}
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC)
if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
}

lappend lines "mode $mode, corner $corner"
if {$views eq "early"} {
  lappend lines "block views $late (max), $early (min)"
} else {
  lappend lines "block view  $late (min and max)"
}
lappend lines "top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
lappend lines ""

# ------------------------------------------------------------------------------
# Seam
# ------------------------------------------------------------------------------

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Every path from u_dec0 to u_dec1, worst to each endpoint, by group of
# endpoints: the chain inputs, each joined pin to pin, and the scan inputs,
# each joined by a net of the top
set expected {chain 207 scan 16}
foreach {check side} {setup max hold min} {
  set found {}
  foreach path_end [find_timing_paths -from [get_cells u_dec0] -to [get_cells u_dec1] \
                      -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set end   [$path_end pin]
    set name  [get_full_name $end]
    set group [expr {[string match u_dec1/scan_in* $name] ? "scan" : "chain"}]
    set slack [$path_end slack]
    dict lappend found $group $name
    if {![dict exists $found worst_$group] || $slack < [lindex [dict get $found worst_$group] 0]} {
      dict set found worst_$group [list $slack [get_full_name [[[$path_end path] start_path] pin]] $name]
    }
  }
  dict for {group count} $expected {
    set ends [expr {[dict exists $found $group] ? [llength [lsort -unique [dict get $found $group]]] : 0}]
    if {$ends != $count} {
      verdict "$check $group" 0 "$ends endpoints, $count expected"
      continue
    }
    lassign [dict get $found worst_$group] slack start end
    verdict "$check $mode $corner $group" [expr {$slack >= 0.0}] \
      [format "WNS %8.1f ps  %4d endpoints  %s -> %s" [ps $slack] $ends $start $end]
  }
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

file mkdir [file dirname $::env(CHECK_REPORT)]
set details [file rootname $::env(CHECK_REPORT)]_paths.txt
report_checks -from [get_cells u_dec0] -to [get_cells u_dec1] -path_delay max \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $details
report_checks -from [get_cells u_dec0] -to [get_cells u_dec1] -path_delay min \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $details

finish
