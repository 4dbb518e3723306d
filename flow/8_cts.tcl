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

source flow/clock_tree.tcl

set cluster_options {}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cluster_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis \
  -buf_list  $::env(CTS_BUFFER) \
  -root_buf  [lindex $::env(CTS_BUFFER) 0] \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$cluster_options

set cells_tree [count_cells]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
update_arrivals

# ------------------------------------------------------------------------------
# Clock roots and late clock gates
# ------------------------------------------------------------------------------

set clock_port [[$block findBTerm clk] getNet]
set axi_port   [[$block findBTerm axi_clk] getNet]
roots_to_port clk
roots_to_port axi_clk
update_arrivals

proc free_register_pins {root} {
  set pins {}
  foreach iterm [register_pins $root] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The tree builder hangs the clock gates on a tree of their own and balances
# it against the register tree only coarsely. A gate whose registers arrive
# well after the mean of the ungated registers moves one buffer up that tree.
set arrivals {}
foreach iterm [free_register_pins $clock_port] {
  lappend arrivals [pin_arrival [iterm_name $iterm]]
}
set register_arrival [mean $arrivals]
set axi_nets [tree_nets $axi_port]

set gate_report {}
set early_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net       [$clock_pin getNet]
  if {[lsearch -exact $axi_nets $net] >= 0} {
    continue
  }
  set branch {}
  foreach iterm [register_pins [[$inst findITerm GCLK] getNet]] {
    lappend branch [pin_arrival [iterm_name $iterm]]
  }
  set lateness [expr {[mean $branch] - $register_arrival}]
  set driver   [[$net getFirstOutput] getInst]
  set moved    {}
  if {$lateness > $::env(GATE_LATE_PS) && [is_tree_buffer $driver]} {
    set parent [[$driver findITerm A] getNet]
    if {$parent ne $clock_port} {
      $clock_pin disconnect
      $clock_pin connect $parent
      set moved [$parent getName]
    }
  }
  lappend gate_report [format "%-36s %-24s late %6.1f ps  %s" [$inst getName] [$net getName] $lateness $moved]
  if {$lateness < -$::env(GATE_EARLY_PS)} {
    lappend early_gates $inst
  }
}

# A gate whose registers arrive well before the mean gets a delay buffer in
# front of its clock pin. In run R1 the earliest register (u_lane[10], 22 ps
# early on average) set the skew at SS to 82.2 ps.
set gate_delays 0
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
foreach inst $early_gates {
  set clock_pin [$inst findITerm CLK]
  set net       [$clock_pin getNet]
  set buffer    [odb::dbInst_create $block $delay_master clkdelay_gate_$gate_delays]
  set delayed   [odb::dbNet_create $block clkdelay_gate_net_$gate_delays]
  $delayed setSigType CLOCK
  lassign [$inst getLocation] gate_x gate_y
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $clock_pin connect $delayed
  lappend gate_report [format "%-36s delayed by %s" [$inst getName] [$buffer getName]]
  incr gate_delays
}

update_arrivals
set arrivals {}
foreach iterm [free_register_pins $clock_port] {
  lappend arrivals [pin_arrival [iterm_name $iterm]]
}
set register_arrival [mean $arrivals]
set candidates [tree_candidates $clock_port]

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# The SRAMs take the net whose arrival meets the mean register arrival less a
# lead, which leaves their inputs hold margin
set sram_report {}
foreach {iterm root} $sram_clocks {
  set wanted [expr {$register_arrival - $::env(SRAM_LEAD_PS)}]
  set net [nearest_in_time $iterm $wanted $candidates $::env(CTS_REACH_UM)]
  $iterm connect $net
  lappend sram_report [format "%-16s %-28s wanted %6.1f ps  net %6.1f ps" \
    [[$iterm getInst] getName] [$net getName] $wanted [dict get $candidates $net]]
}

# ------------------------------------------------------------------------------
# AXI clock delay
# ------------------------------------------------------------------------------

# axi_clk has a small tree and arrives well before clk. Buffers at its root
# bring its mean register arrival up to that of clk, so that the paths between
# the two clocks need no hold padding and both ports show one latency.
update_arrivals
set core_pins {}
foreach iterm [free_register_pins $clock_port] {
  lappend core_pins [iterm_name $iterm]
}
proc mean_arrival {names} {
  set arrivals {}
  foreach name $names {
    lappend arrivals [pin_arrival $name]
  }
  return [mean $arrivals]
}
set core_arrival [mean_arrival $core_pins]
set axi_pins {}
foreach iterm [free_register_pins $axi_port] {
  lappend axi_pins [iterm_name $iterm]
}

set delay_buffers 0
set axi_arrival [mean_arrival $axi_pins]
set axi_start   $axi_arrival
set axi_root    {}
foreach iterm [$axi_port getITerms] {
  lappend axi_root $iterm
}
lassign [iterm_centre [lindex $axi_root 0]] root_x root_y
set master  [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set last    $axi_port
set step    0.0
while {$axi_arrival + $step / 2.0 < $core_arrival && $delay_buffers < 12} {
  set inst [odb::dbInst_create $block $master clkdelay_axi_$delay_buffers]
  set net  [odb::dbNet_create $block clkdelay_axi_net_$delay_buffers]
  $net setSigType CLOCK
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  foreach iterm $axi_root {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $last
  [$inst findITerm Y] connect $net
  set last $net
  incr delay_buffers
  update_arrivals
  set previous $axi_arrival
  set axi_arrival [mean_arrival $axi_pins]
  set step [expr {$axi_arrival - $previous}]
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
  sta::worst_slack_cmd max
  set report [open $file w]
  foreach line [concat $::gate_report {{}} $::sram_report] {
    puts $report $line
  }
  puts $report ""
  puts $report [format "axi_clk delay buffers %d (mean %.1f -> %.1f ps, clk %.1f ps)" \
    $::delay_buffers $::axi_start $::axi_arrival $::core_arrival]
  foreach corner $::corners {
    foreach {clock root} [list clk $::clock_port axi_clk $::axi_port] {
      set names [sink_names $root]
      set arrivals {}
      foreach name $names {
        lappend arrivals [pin_arrival $name $corner]
      }
      set arrivals [lsort -real $arrivals]
      puts $report [format "%-8s %-4s registers %6d  earliest %6.1f  mean %6.1f  latest %6.1f ps" \
        $clock $corner [llength $arrivals] [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
    }
  }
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

if {[info exists ::env(CTS_TRIAL)]} {
  save_stage 8_cts
  exit
}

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
