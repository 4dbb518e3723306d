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
# Clock gates
# ------------------------------------------------------------------------------

# Every gated branch passes one clock gate, about 33 ps at SS in RVT (run R2),
# and the gated branches set the latest arrival. The gates take the flavour
# CTS_GATE_FLAVOUR; the function and footprint stay.
set gate_swaps 0
if {$::env(CTS_GATE_FLAVOUR) ne ""} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regsub {^(ICGx[0-9]+_ASAP7_75t_)(L|R|SL)$} $master "\\1$::env(CTS_GATE_FLAVOUR)" faster] && $faster ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      incr gate_swaps
    }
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
if {$::env(CTS_GATE_CLUSTER_SIZE) ne ""} {
  lappend cluster_options -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER)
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

# The tree builder pads every branch to its latest gated branch: in run R2
# 19 delay buffers on clk, two of them (65 ps at SS) ahead of the whole
# register tree. They are taken out, and the gates are balanced against the
# register tree here instead.
proc remove_tree_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc register_mean {} {
  set arrivals {}
  foreach iterm [free_register_pins $::clock_port] {
    lappend arrivals [pin_arrival [iterm_name $iterm]]
  }
  return [mean $arrivals]
}

proc core_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && \
        [lsearch -exact $::axi_nets [[$inst findITerm CLK] getNet]] < 0} {
      lappend gates $inst
    }
  }
  return $gates
}

proc branch_mean {inst} {
  set branch {}
  foreach iterm [register_pins [[$inst findITerm GCLK] getNet]] {
    lappend branch [pin_arrival [iterm_name $iterm]]
  }
  return [mean $branch]
}

# A buffer of the given master between a pin and its net
proc insert_clock_buffer {iterm master name net_name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  lassign [iterm_centre $iterm] x y
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  return $buffer
}

set gated_roots {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_roots [[$inst findITerm GCLK] getNet]
  }
}
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFER) 0]]
set leaf_report [sinks_to_leaves [concat [list $clock_port $axi_port] $gated_roots] $leaf_master]
lappend leaf_report {*}[centre_leaf_buffers [concat [list $clock_port $axi_port] $gated_roots] $::env(CTS_LEAF_REACH_UM)]
update_arrivals

set tree_delays_removed 0
set root_delays   0
set gate_taps     0
set gate_delays   0
set gate_report   {}
set axi_nets      [tree_nets $axi_port]
set delay_master  [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set tree_master   [[ord::get_db] findMaster [lindex $::env(CTS_BUFFER) 0]]

if {$::env(CTS_REMOVE_DELAYS)} {
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      remove_tree_buffer $inst
      incr tree_delays_removed
    }
  }
  update_arrivals
}

if {$::env(CTS_GATE_TAPS)} {
  # Each gate gets a buffer of its own, fed from the register-tree net near it
  # whose arrival leaves its branch at the mean register arrival. The tree
  # builder's gate tree, whose long nets spanned the block, then goes.
  set register_arrival [register_mean]
  set wanted_at {}
  foreach inst [core_gates] {
    set below [expr {[branch_mean $inst] - [pin_arrival [iterm_name [$inst findITerm CLK]]]}]
    lappend wanted_at $inst [expr {$register_arrival - $below - $::env(GATE_BUFFER_PS)}]
    [$inst findITerm CLK] disconnect
  }
  remove_dangling_buffers
  update_arrivals
  set candidates [tree_candidates $clock_port]
  foreach {inst wanted} $wanted_at {
    set clock_pin [$inst findITerm CLK]
    set net [nearest_in_time $clock_pin $wanted $candidates $::env(GATE_REACH_UM) $::env(GATE_TAPS_PER_NET)]
    set buffer [odb::dbInst_create $block $tree_master clkbuf_gate_$gate_taps]
    set local  [odb::dbNet_create $block clknet_gate_$gate_taps]
    $local setSigType CLOCK
    lassign [iterm_centre $clock_pin] x y
    $buffer setLocation [expr {$x - [$tree_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    $clock_pin connect $local
    incr gate_taps
    lappend gate_report [format "tap %-36s %-28s wanted %6.1f ps  net %6.1f ps" [$inst getName] \
      [$net getName] $wanted [dict get $candidates $net]]
  }
  update_arrivals
} else {
  # The register tree gets the delay of the median gate; a gate that is still
  # well late moves one buffer up the gate tree, once, since each move loads
  # the net above
  set register_arrival [register_mean]
  set lateness {}
  foreach inst [core_gates] {
    lappend lateness [expr {[branch_mean $inst] - $register_arrival}]
  }
  set median [lindex [lsort -real $lateness] [expr {[llength $lateness] / 2}]]
  set root_pin {}
  foreach iterm [$clock_port getITerms] {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst] && [string match *regs* [[[$inst findITerm Y] getNet] getName]]} {
      set root_pin $iterm
    }
  }
  set count [expr {$root_pin eq {} || !$::env(CTS_REMOVE_DELAYS) ? 0 : int($median / $::env(CTS_DELAY_STEP_PS))}]
  for {set step 0} {$step < $count} {incr step} {
    insert_clock_buffer $root_pin $delay_master clkdelay_root_$step clkdelay_root_net_$step
    incr root_delays
  }
  update_arrivals

  # A gate still late after one move, which are few, moves once more
  for {set round 0} {$round < 2} {incr round} {
    set register_arrival [register_mean]
    foreach inst [core_gates] {
      set clock_pin [$inst findITerm CLK]
      set net       [$clock_pin getNet]
      set late      [expr {[branch_mean $inst] - $register_arrival}]
      set driver    [[$net getFirstOutput] getInst]
      if {$late > $::env(GATE_LATE_PS) && [is_tree_buffer $driver]} {
        set parent [[$driver findITerm A] getNet]
        if {$parent ne $clock_port} {
          $clock_pin disconnect
          $clock_pin connect $parent
          lappend gate_report [format "move %d %-36s %-28s late %6.1f ps  to %s" $round [$inst getName] \
            [$net getName] $late [$parent getName]]
        }
      }
    }
    remove_dangling_buffers
    update_arrivals
  }
}

# A gate whose registers still arrive well before the mean gets delay buffers
# ahead of its clock pin, about CTS_DELAY_STEP_PS each. In run R1 the earliest
# gate (u_lane[10], 22 ps early on average) set the skew at SS to 82.2 ps.
for {set pass 0} {$pass < $::env(CTS_BALANCE_PASSES)} {incr pass} {
  set register_arrival [register_mean]
  set changed 0
  foreach inst [core_gates] {
    set late [expr {[branch_mean $inst] - $register_arrival}]
    set action {}
    if {$late < -$::env(GATE_EARLY_PS)} {
      set count [expr {max(1, int(-$late / $::env(CTS_DELAY_STEP_PS)))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_clock_buffer [$inst findITerm CLK] $delay_master \
          clkdelay_gate_$gate_delays clkdelay_gate_net_$gate_delays
        incr gate_delays
      }
      set action "delayed by $count"
      incr changed
    }
    lappend gate_report [format "pass %d %-36s late %6.1f ps  %s" $pass [$inst getName] $late $action]
  }
  update_arrivals
  if {!$changed} {
    break
  }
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

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# tree net whose arrival meets the mean register arrival less a lead and less
# the buffer's own delay. The lead covers the SRAMs' 50 ps hold time on their
# inputs; their setup and read paths had over 470 ps to spare in run R2.
# The buffer keeps the pin's 50 fF off the upper tree nets that such an early
# tap needs.
set sram_report  {}
set sram_buffers 0
set sram_master  [[ord::get_db] findMaster [lindex $::env(CTS_BUFFER) 0]]
foreach {iterm root} $sram_clocks {
  set wanted [expr {$register_arrival - $::env(SRAM_LEAD_PS) - $::env(SRAM_BUFFER_PS)}]
  set net [nearest_in_time $iterm $wanted $candidates $::env(SRAM_REACH_UM)]
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$sram_buffers]
  set local  [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $local setSigType CLOCK
  lassign [iterm_centre $iterm] pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {$pin_x - 3 * $dbu - [$sram_master getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $local
  $iterm connect $local
  incr sram_buffers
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
# Scan order
# ------------------------------------------------------------------------------

if {$::env(SCAN_RESTITCH)} {
  source flow/restitch.tcl
}

# The new chain nets and the buffers removed from the old ones leave nets
# without parasitics, and timing repair stops on them (EST-0104)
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
  foreach line [concat $::leaf_report {{}} $::gate_report {{}} $::sram_report] {
    puts $report $line
  }
  puts $report ""
  puts $report [format "clock gates swapped %d, tree builder's delay buffers removed %d, root delay buffers %d, gate taps %d, gate delay buffers %d" \
    $::gate_swaps $::tree_delays_removed $::root_delays $::gate_taps $::gate_delays]
  puts $report [format "registers moved off upper tree nets %d, left on them %d; leaf buffers moved to their registers %d" \
    [llength [lsearch -all $::leaf_report leaf*]] [llength [upper_net_registers_all]] [llength [lsearch -all $::leaf_report centre*]]]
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

source flow/hold_classes.tcl
file delete $report_dir/8_cts_hold.txt
if {[info exists ::env(CTS_TRIAL)]} {
  hold_classes::report $report_dir/8_cts_hold.txt "Before timing repair" $corners $::env(HOLD_MARGIN_PS)
  save_stage 8_cts
  exit
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
set cells_setup [count_cells]

hold_classes::report $report_dir/8_cts_hold.txt "Before hold repair" $corners $::env(HOLD_MARGIN_PS)
hold_classes::repair $::env(HOLD_MARGIN_PS) $::env(HOLD_MARGIN_LEAF_SCAN_PS) $::env(SETUP_MARGIN_PS) placement
set cells_hold [count_cells]
hold_classes::report $report_dir/8_cts_hold.txt "After hold repair" $corners $::env(HOLD_MARGIN_PS)

# Mirroring is the global-route stage's first step: run here, it gave other
# results than on the saved database in a new session (trial D6)
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_clock_report  $report_dir/8_cts_clocks.txt
if {[llength [upper_net_registers_all]]} {
  error "FLW-0012 registers left on upper clock-tree nets: [lmap iterm [upper_net_registers_all] {iterm_name $iterm}]"
}
write_timing_report $report_dir/8_cts_timing.txt

set report [open $report_dir/8_cts_cells.txt w]
puts $report [format "%-24s %10d" "placed cells"       $cells_placed]
puts $report [format "%-24s %10d" "after the trees"    $cells_tree]
puts $report [format "%-24s %10d" "after setup repair" $cells_setup]
puts $report [format "%-24s %10d" "after hold repair"  $cells_hold]
close $report

save_stage 8_cts
