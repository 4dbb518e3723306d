# ==============================================================================
# pair_3_place.tcl
# Clock split, port buffers, placement and repair at SS and FF
# ==============================================================================

source flow/pair_common.tcl

set corners {SS FF}
load_pair_stage pair_2_pdn $corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [block_instances] west_copy east_copy

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lower left corner of the site that holds a point in the north rows
proc north_site {x y} {
  set site_width [expr {round(0.054 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set row_height [expr {round(0.270 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set core_y     [[[ord::get_db_block] getCoreArea] yMin]
  set x [expr {$site_width * ($x / $site_width)}]
  set y [expr {$core_y + $row_height * (($y - $core_y) / $row_height)}]
  return [list $x $y]
}

# The seam nets have no wire of the top, and nothing may be put on them
set seam [abutted_nets]
set_dont_touch [get_nets [lmap net $seam {$net getName}]]

# ------------------------------------------------------------------------------
# Clock split
# ------------------------------------------------------------------------------

# Each clock port drives a root buffer at the port, whose trunk runs along
# the north rows to one buffer above each copy's clock pin. The ports sit
# at the midpoint of the two pins, so both branches are equally long and
# the copies are clocked together; their own insertion delay is in their
# Liberty views.
#
# The two clocks enter at ports of their own, so no cell of the split is
# common to both, and every hold check between them takes the launch
# clock's split early and the capture clock's late. At 5% each way that
# adds a tenth of the split's delay, about 11 ps at SS and 7 ps at FF. The
# axi_clk branches therefore get a faster buffer of the same flavour, which
# brings axi_clk that much ahead of clk at both corners. The copies' clk to
# axi_clk crossings have the least hold margin, while the reverse ones keep
# about 70 ps at SS.
set core_top    [[$block getCoreArea] yMax]
set root_y      [expr {$core_top - round(4.32 * $dbu)}]
set branch_y    [expr {[[$west_copy getBBox] yMax] + round(($::env(PAIR_MACRO_HALO) + 0.54) * $dbu)}]
set split_cells {}

set branch_buffers [dict create \
  clk     $::env(PAIR_CLOCK_BUFFER) \
  axi_clk $::env(PAIR_AXI_BRANCH_BUFFER)]

foreach clock {clk axi_clk} {
  set port [$block findBTerm $clock]
  lassign [centre [$port getBBox]] port_x port_y
  lassign [north_site $port_x $root_y] x y
  lappend split_cells [get_full_name [insert_buffer -net $clock -buffer_cell $::env(PAIR_CLOCK_BUFFER) \
    -location [list [microns $x] [microns $y]] \
    -buffer_name ${clock}_split_root -net_name ${clock}_trunk_net]]

  set branch_buffer [dict get $branch_buffers $clock]
  foreach copy [list $west_copy $east_copy] {
    set side [expr {$copy eq $west_copy ? "west" : "east"}]
    set pin  [$copy findITerm $clock]
    lassign [centre [$pin getBBox]] pin_x pin_y
    lassign [north_site $pin_x $branch_y] x y
    lappend split_cells [get_full_name [insert_buffer -load_pins [list [$copy getName]/$clock] \
      -buffer_cell $branch_buffer -location [list [microns $x] [microns $y]] \
      -buffer_name ${clock}_split_$side -net_name ${clock}_${side}_net]]
  }
}


# ------------------------------------------------------------------------------
# Port buffers and ties
# ------------------------------------------------------------------------------

# Every other switching port gets a buffer of the top's own. The copies'
# instance numbers are constants, held by tie cells.
buffer_ports -inputs -outputs -buffer_cell $::env(PAIR_PORT_BUFFER)

foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  insert_tiecells $tie_pin -prefix tie_
  repair_tie_fanout -separation 1.0 $tie_pin
}

# The copies answer every access OKAY, so the response ports never switch and
# buffer_ports leaves them to the copies' pins
set constant_ports {s?_axil_bresp* s?_axil_rresp*}

set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set constant 0
  foreach pattern $constant_ports {
    if {[string match $pattern [$bterm getName]]} {
      set constant 1
    }
  }
  if {$constant} {
    continue
  }
  set net   [$bterm getNet]
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] isBlock]} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered]} {
  error "FLW-0004 [llength $unbuffered] ports without a buffer of their own, first [lrange $unbuffered 0 4]"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# A new cell starts at the centre of the pins it joins, so a port buffer
# lies between its port and the copy's pin, and a tie cell at its pin;
# detailed placement then moves it to the nearest free site
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    continue
  }
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lappend points [centre [$other getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [centre [$bterm getBBox]]
    }
  }
  if {![llength $points]} {
    error "pair_3_place: [$inst getName] joins nothing placed"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

detailed_placement
global_connect

foreach name $split_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
# The split's nets stay free, because the resizer leaves the wires of a
# dont_touch net out of its timing
set_dont_touch [get_cells $split_cells]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Propagated constraints
# ------------------------------------------------------------------------------

# The top has no registers of its own, so its port budgets count from the
# clock ports, and the split's delay adds to each copy's own insertion
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
check_pair_constrained $report_dir/pair_3_constrained.txt

# The seam path through the first LLR data bit shows both copies' clock
# paths through the split
proc write_clock_report {file} {
  set seam_pin [lindex [get_pins -of_objects [get_nets [[lindex $::seam 0] getName]]] 0]
  set report [open $file w]
  close $report
  foreach corner $::corners {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -through $seam_pin \
        -format full_clock_expanded -digits 1 >> $file
    }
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

set cells_placed [count_cells]
write_clock_report  $report_dir/pair_3_clocks.txt
write_timing_report $report_dir/pair_3_timing_placed.txt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
set cells_design [count_cells]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
set cells_setup [count_cells]

# No hold repair at the top. Its registers all lie inside the copies, whose
# views carry their insertion delay, while the timer counts the top's budgets
# from the clock ports; hold buffers against that reference made delay lines
# of about 700 ps at the inputs (run A1), which missed setup by 461 ps in flat
# timing. Counted from the copies' registers, an input adds only its port
# buffer to the copy's own hold at that pin.
set cells_hold [count_cells]

detailed_placement

check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_clock_report  $report_dir/pair_3_clocks.txt
write_timing_report $report_dir/pair_3_timing.txt

set report [open $report_dir/pair_3_cells.txt w]
puts $report [format "%-24s %10d" "ports and split"     $cells_placed]
puts $report [format "%-24s %10d" "after design repair" $cells_design]
puts $report [format "%-24s %10d" "after setup repair"  $cells_setup]
puts $report [format "%-24s %10d" "after hold repair"   $cells_hold]
puts $report [format "%-24s %10d" "seam nets"           [llength $seam]]
close $report

save_stage pair_3_place
