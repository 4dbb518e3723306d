# ==============================================================================
# 8_cts.tcl
# Clock trees and timing repair at SS and FF
# ==============================================================================

source flow/common.tcl

set corners {SS FF}
load_stage 7_dplace $corners

set block [ord::get_db_block]

proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      incr cells
    }
  }
  return $cells
}

set cells_placed [count_cells]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# their interface registers. Their clock pins are taken off the net here and
# joined to the nearest leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list  $::env(CTS_BUFFER) \
  -root_buf  $::env(CTS_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets

set cells_tree [count_cells]

# Leaf nets below a root, through buffers only, so no gated branch is chosen.
# Dummy loads are buffers with no output net.
proc clock_leaves {root} {
  set leaves {}
  set nets   [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAMs onto the nearest leaf
set sram_report {}
foreach {iterm root} $sram_clocks {
  set pin  [$iterm getBBox]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  set best_distance Inf
  foreach net [clock_leaves $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  lappend sram_report [format "%-16s %-28s %8.1f um" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

detailed_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Propagated constraints
# ------------------------------------------------------------------------------

# Port budgets now count from the mean register arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
check_constrained

proc write_clock_report {file} {
  set report [open $file w]
  foreach line $::sram_report {
    puts $report $line
  }
  puts $report ""
  foreach corner $::corners {
    foreach clock {clk axi_clk} {
      puts $report [format "%-8s %-4s mean register arrival %8.1f ps" $clock $corner \
        [mean_clock_arrival $clock $corner]]
    }
  }
  close $report
  foreach corner $::corners {
    report_clock_latency -scenes $corner -digits 1  >> $file
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold  -scenes $corner -digits 1 >> $file
  }
}

proc write_timing_report {file} {
  report_wns -digits 1                                  > $file
  report_tns -digits 1                                 >> $file
  report_worst_slack -min -digits 1                    >> $file
  report_tns -min -digits 1                            >> $file
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $file
  }
  report_checks -path_delay max -scenes SS -group_path_count 3 \
    -fields {fanout cap slew input_pins} -digits 1     >> $file
  report_checks -path_delay min -scenes FF -group_path_count 3 \
    -fields {fanout cap slew input_pins} -digits 1     >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

write_clock_report  $report_dir/8_cts_clocks_tree.txt
write_timing_report $report_dir/8_cts_timing_tree.txt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
set cells_setup [count_cells]

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS)
set cells_hold [count_cells]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_clock_report  $report_dir/8_cts_clocks.txt
write_timing_report $report_dir/8_cts_timing.txt

set report [open $report_dir/8_cts_cells.txt w]
puts $report [format "%-24s %10d" "placed cells"       $cells_placed]
puts $report [format "%-24s %10d" "after the trees"    $cells_tree]
puts $report [format "%-24s %10d" "after setup repair" $cells_setup]
puts $report [format "%-24s %10d" "after hold repair"  $cells_hold]
close $report

save_stage 8_cts
