# ==============================================================================
# 11_eco.tcl
# Hold and router-marker ECO on the routed database
# ==============================================================================

source flow/common.tcl

# TT as well, for the slew and capacitance limits, which sign-off judges at
# each corner
set corners {SS TT FF}
load_stage 10_droute $corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/reports.tcl

foreach corner $corners {
  read_spef -corner $corner $result_dir/10_droute.spef
}
write_timing_report $report_dir/11_eco_timing_before.txt

# Nets that the router's last markers name
set marked  {}
set markers 0
set drc [open $report_dir/10_droute_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:} $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $marked} {
        lappend marked $name
      }
    }
  }
}
close $drc

set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------

# The worst slack of each kind as a share of its limit, over every corner
# loaded, in percent; and each corner's worst pins in the report
proc electrical_share {} {
  return [list [expr {[sta::max_slew_check_slack_limit] * 100.0}] \
               [expr {[sta::max_capacitance_check_slack_limit] * 100.0}]]
}

proc write_electrical_report {file title} {
  set out [open $file a]
  puts $out "$title\n"
  lassign [electrical_share] slew cap
  puts $out [format "worst slack over limit: slew %.1f%%, capacitance %.1f%%" $slew $cap]
  puts $out [format "pins over the limit: slew %d, capacitance %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $out
  foreach corner $::corners {
    set out [open $file a]
    puts $out "\n$corner, the worst five pins of each kind"
    close $out
    report_check_types -max_slew -max_capacitance -scenes $corner -max_count 5 >> $file
  }
}

# Fault injection, used only to try the slew repair and its route on a
# routed database that needs neither: the drivers of the most loaded signal
# nets that a buffer or an inverter drives are made the weakest of their
# kind, one at a time, until a pin breaks the slew limit. Their nets are
# routed again below, whatever the repair does with them.
set trial_nets  {}
set trial_lines {}
if {$::env(ECO_TRIAL_WEAKEN_DRIVERS)} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)x[0-9]+[a-z]*_ASAP7_75t_(L|R|SL)$} $master -> kind flavour] && \
        [$net getNonDefaultRule] eq "NULL"} {
      lappend drivers [list [llength [$net getITerms]] [$driver getInst] $kind $flavour]
    }
  }
  set weakened 0
  foreach entry [lsort -integer -decreasing -index 0 $drivers] {
    if {[sta::max_slew_violation_count] > 0 || $weakened >= 50} {
      break
    }
    lassign $entry fanout inst kind flavour
    set weak [expr {$kind eq "BUF" ? "BUFx2_ASAP7_75t_$flavour" : "INVx1_ASAP7_75t_$flavour"}]
    if {[[$inst getMaster] getName] eq $weak} {
      continue
    }
    set trial_line "[$inst getName] [[$inst getMaster] getName] -> $weak, fanout $fanout"
    $inst swapMaster [[ord::get_db] findMaster $weak]
    incr weakened
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend trial_nets [[$iterm getNet] getName]
      }
    }
    lappend trial_lines $trial_line
  }
  if {[sta::max_slew_violation_count] == 0} {
    error "11_eco: the slew trial weakened $weakened drivers and broke no slew limit"
  }
}

set electrical_margin $::env(ECO_ELECTRICAL_MARGIN_PCT)
file delete $report_dir/11_eco_electrical.txt
write_electrical_report $report_dir/11_eco_electrical.txt "Extracted, before the ECO"
lassign [electrical_share] slew_share cap_share
set electrical_repair [expr {$slew_share < $electrical_margin || $cap_share < $electrical_margin}]

set report [open $report_dir/11_eco.txt w]
# Each line reaches the file at once, so a stopped run leaves its record
fconfigure $report -buffering line
puts $report [format "extracted worst setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
puts $report "router markers $markers, on nets: [llength $marked] $marked"
if {$::env(ECO_TRIAL_WEAKEN_DRIVERS)} {
  puts $report "slew trial: [llength $trial_lines] drivers weakened"
  foreach line $trial_lines {
    puts $report "  $line"
  }
}
puts $report [format "worst slack over limit at SS, TT and FF: slew %.1f%%, capacitance %.1f%%; repair under %s%%: %s" \
  $slew_share $cap_share $electrical_margin [expr {$electrical_repair ? "yes" : "no"}]]

# Flat timing of the pair reads hold inside a block some ps worse than alone,
# so hold is repaired to a margin
if {$::env(ECO_REPAIR)} {
  set hold_margin $::env(ECO_HOLD_MARGIN_PS)
  puts $report "hold margin $hold_margin ps"
}
# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------

# The statement of work bounds insertion delay at SS and FF: the latest rising
# clock arrival at a register or SRAM clock pin, less that at the clock port,
# without OCV derates (as make clock-targets measures it). The session keeps
# the SDC's derates, so a late arrival is divided by its late derate, which
# the SDC sets alike on cells and nets.
set late_derate ""
set sdc_file [open $::env(SDC_FILE)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> value kind]} {
    if {$late_derate ne "" && $value != $late_derate} {
      error "11_eco: the SDC's late derates on cells and nets differ"
    }
    set late_derate $value
  }
}
close $sdc_file
if {$late_derate eq ""} {
  error "11_eco: no late derate on cells and nets in $::env(SDC_FILE)"
}

# Latest rise arrival of clock clk at a pin at one corner, in ps, or ""
proc clock_rise_arrival {pin clock corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> scene name mark]} {
      continue
    }
    if {$name ne $clock || $scene ne $corner} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# {insertion pin} of the latest clk sink at a corner, derates taken off
proc latest_clock_sink {corner} {
  sta::worst_slack_cmd max
  set port [clock_rise_arrival [sta::find_pin clk] clk $corner]
  set latest {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set time [clock_rise_arrival $pin clk $corner]
    if {$time ne "" && ($latest eq "" || $time > [lindex $latest 0])} {
      set latest [list $time $pin]
    }
  }
  return [list [expr {([lindex $latest 0] - $port) / $::late_derate}] [lindex $latest 1]]
}

# Tree cells from a sink's clock pin up to the clock port, nearest first
proc clock_path_cells {pin} {
  set cells {}
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# While the latest sink is over the limit less a margin, the nearest cell on
# its clock path that has a faster flavour takes it, kept only if setup and
# hold stay at their margins
proc repair_clock_insertion {report} {
  set limit [expr {$::env(CLOCK_INSERTION_PS) - $::env(ECO_CLOCK_MARGIN_PS)}]
  set swapped {}
  set tried   {}
  for {set round 0} {$round < 8} {incr round} {
    lassign [latest_clock_sink SS] insertion pin
    if {$insertion <= $limit} {
      break
    }
    set progress 0
    foreach inst [clock_path_cells $pin] {
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $tried [$inst getName]] >= 0 || \
          !([regsub {_L$} $master _SL faster] || [regsub {_R$} $master _SL faster])} {
        continue
      }
      lappend tried [$inst getName]
      set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
      set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
      $inst swapMaster [[ord::get_db] findMaster $faster]
      set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
      set hold_after  [expr {[sta::worst_slack_cmd min] * 1e12}]
      if {($setup_after < 0.0 && $setup_after < $setup_before) || \
          ($hold_after < $::hold_margin && $hold_after < $hold_before)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      lappend swapped "[$inst getName] $master -> $faster"
      set progress 1
      break
    }
    if {!$progress} {
      break
    }
  }
  lassign [latest_clock_sink SS] insertion pin
  puts $report [format "clk insertion at SS without derates %.1f ps at %s, limit %s less %s ps" \
    $insertion [get_full_name $pin] $::env(CLOCK_INSERTION_PS) $::env(ECO_CLOCK_MARGIN_PS)]
  puts $report "clock flavour swaps [llength $swapped]"
  foreach line $swapped {
    puts $report "  $line"
  }
  return [expr {$insertion <= $limit}]
}

lassign [latest_clock_sink SS] insertion_before latest_pin
puts $report [format "clk insertion at SS without derates %.1f ps at %s" $insertion_before [get_full_name $latest_pin]]
if {!$::env(ECO_REPAIR) || \
    (!$::env(ECO_TRIAL_HOLD_BUFFER) && !$electrical_repair && \
     $setup_slack >= 0.0 && $hold_slack >= $hold_margin && ![llength $marked] && \
     $insertion_before <= $::env(CLOCK_INSERTION_PS) - $::env(ECO_CLOCK_MARGIN_PS))} {
  puts $report "no ECO: the routed database is kept"
  close $report
  file copy -force $result_dir/10_droute.odb $result_dir/11_eco.odb
  exit
}

# ------------------------------------------------------------------------------
# Hold repair by flavour
# ------------------------------------------------------------------------------

# The LVT, RVT and SLVT views of a cell share one footprint and pin layout, so
# a swap to a slower flavour adds delay without touching a wire. Swaps go
# along each path under the margin, nearest the endpoint first, and last to
# the capturing flop. A swap is undone if it takes setup under 0, or the
# cell's own hold under the margin.

# Endpoints under a hold slack at any corner
proc hold_misses {margin} {
  set pins [dict create]
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1] {
      dict set pins [get_full_name [$end pin]] [$end pin]
    }
  }
  return [dict values $pins]
}

# Cells of the worst path of a kind (min or max) to a pin, up to the
# launching clock pin
proc path_cells {pin {kind min}} {
  set cells {}
  set end [find_timing_paths -to $pin -path_delay $kind]
  foreach point [lrange [[$end path] pins] 1 end] {
    if {[get_property $point is_register_clock] || [llength [get_property $point clocks]]} {
      break
    }
    if {[get_property $point direction] eq "output"} {
      lappend cells [$point instance]
    }
  }
  if {$kind eq "min" && ![get_property $pin is_port]} {
    lappend cells [$pin instance]
  }
  return $cells
}

proc worst_slack {cell key} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin $key]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set db    [ord::get_db]
set swaps 0
for {set round 0} {$round < 4} {incr round} {
  set progress 0
  foreach pin [hold_misses $hold_margin] {
    foreach cell [path_cells $pin] {
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
      set inst   [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || \
          !([regsub {_SL$} $master _L slower] || [regsub {_L$} $master _R slower])} {
        continue
      }
      set hold_before [worst_slack $cell slack_min]
      $inst swapMaster [$db findMaster $slower]
      set hold_after  [worst_slack $cell slack_min]
      if {[worst_slack $cell slack_max] < 0.0 || \
          ($hold_after < $hold_before && $hold_after < $hold_margin)} {
        $inst swapMaster [$db findMaster $master]
      } else {
        incr swaps
        incr progress
      }
    }
  }
  if {!$progress} {
    break
  }
}

# ------------------------------------------------------------------------------
# Setup repair by flavour
# ------------------------------------------------------------------------------

# Setup misses left by routing take a faster flavour (RVT to LVT, LVT to
# SLVT) along their worst path, last cell first, which again keeps every
# wire. A swap is undone if it takes the cell's hold under the margin or
# gains nothing at the endpoint.
proc setup_misses {} {
  set pins [dict create]
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay max -scenes $corner -slack_max 0.0 \
                   -group_path_count 1000 -endpoint_path_count 1] {
      dict set pins [get_full_name [$end pin]] [$end pin]
    }
  }
  return [dict values $pins]
}

set setup_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set progress 0
  foreach pin [setup_misses] {
    foreach cell [lreverse [path_cells $pin max]] {
      set slack_before [get_property $pin slack_max]
      if {$slack_before >= 0.0} {
        break
      }
      set inst   [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || \
          !([regsub {_L$} $master _SL faster] || [regsub {_R$} $master _L faster])} {
        continue
      }
      $inst swapMaster [$db findMaster $faster]
      if {[worst_slack $cell slack_min] < $hold_margin || \
          [get_property $pin slack_max] <= $slack_before} {
        $inst swapMaster [$db findMaster $master]
      } else {
        incr setup_swaps
        incr progress
      }
    }
  }
  if {!$progress} {
    break
  }
}
repair_clock_insertion $report

# After the swaps, the incremental update read one setup endpoint a period
# short at every corner in run R9 (-839.4 ps), which the full update of
# repair_timing then cleared without a change; the decision takes a full one
sta::find_timing_cmd 1
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
write_timing_report $report_dir/11_eco_timing_swapped.txt
puts $report "setup flavour swaps $setup_swaps, worst setup after swaps [format %.1f $setup_slack] ps"

set left [lmap pin [hold_misses $hold_margin] {
  format "%s %.1f" [get_full_name $pin] [get_property $pin slack_min]
}]
puts $report "hold flavour swaps $swaps"
puts $report "endpoints under the hold margin after swaps: [llength $left]"
foreach line $left {
  puts $report "  $line"
}

# Slower flavours drive more slowly: slew and capacitance again after swaps
lassign [electrical_share] slew_share cap_share
puts $report [format "after swaps: slew %.1f%%, capacitance %.1f%% of the limit to spare" $slew_share $cap_share]
if {$slew_share < $electrical_margin || $cap_share < $electrical_margin} {
  set electrical_repair 1
}

# Buffers and resizing need the block routed again, which takes about the
# memory of its detailed route, so they serve only where swaps leave a miss
set misses [hold_misses 0.0]
if {$setup_slack >= 0.0 && ![llength $misses] && ![llength $marked] && !$electrical_repair && \
    !$::env(ECO_TRIAL_HOLD_BUFFER)} {
  puts $report "no reroute: the wires are kept"
  close $report
  global_connect
  check_supplies
  check_placement -verbose
  save_stage 11_eco
  exit
}

# ------------------------------------------------------------------------------
# Buffers and resizing
# ------------------------------------------------------------------------------

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }
    dict set pins [$net getName] $names
  }
  return $pins
}

set block   [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_pins]

global_route -start_incremental
# Slew and capacitance first, to the margin, at every corner loaded; the
# nets that it buffers or whose driver it resizes are routed again below
if {$electrical_repair} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}
if {$setup_slack < 0.0} {
  repair_timing -setup -setup_margin 0
}
if {[llength $misses]} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
}

# repair_timing can leave a few endpoints (RSZ-0064). Each gets a buffer ahead
# of its pin, if its setup slack can take one.
set hold_buffer      BUFx2_ASAP7_75t_R
set hold_buffer_room 60.0
set mended           {}
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  foreach pin [hold_misses 0.0] {
    if {[get_property $pin slack_max] < $hold_buffer_room} {
      continue
    }
    set index [llength $mended]
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend mended [get_full_name $pin]
    incr inserted
  }
  if {!$inserted} {
    break
  }
}

# Fault injection, used only to try the route of an added cell on a routed
# database that needs none: one hold buffer ahead of the worst hold endpoint
if {$::env(ECO_TRIAL_HOLD_BUFFER)} {
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  set pin   [$worst pin]
  puts $report [format "trial buffer ahead of %s, hold %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
  insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
    -buffer_name eco_trial_0 -net_name eco_trial_net_0
  lappend mended [get_full_name $pin]
}
write_timing_report $report_dir/11_eco_timing_repair.txt
write_electrical_report $report_dir/11_eco_electrical.txt "\nAfter repair, before the route (new nets estimated)"
lassign [electrical_share] slew_after cap_after
puts $report [format "after repair: slew %.1f%%, capacitance %.1f%% of the limit to spare" $slew_after $cap_after]
if {$slew_after < 0.0 || $cap_after < 0.0} {
  close $report
  error "11_eco: slew or capacitance over the limit after repair_design"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set locked  {}
set changed {}
set added   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# The nets whose pins changed and those that the router's last markers name
# lose their wires. The nets of untouched neighbours keep theirs: in the
# route below they stay the router's own nets, so that it can still move
# them where a new cell needs room.
set after [net_pins]
set counts [dict create pins 0 markers 0]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set reason pins
  } elseif {$name in $marked} {
    set reason markers
  } elseif {$name in $trial_nets} {
    set reason pins
  } else {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict incr counts $reason
}
global_route -end_incremental -allow_congestion

puts $report "cells added $added, resized [expr {[llength $changed] - $added}]"
puts $report "endpoints given a buffer after repair_timing: [llength $mended] $mended"
puts $report "nets routed again: [dict get $counts pins] with changed pins, [dict get $counts markers] at markers"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Repair that changed no cell leaves nothing to route: the router stops on
# an empty set of guides (DRT-0626), so the wires are kept as they are
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr routed
  }
}
if {!$routed} {
  puts $report "no nets without wires: the wires are kept"
  close $report
  global_connect
  check_supplies
  save_stage 11_eco
  exit
}

# The route runs in sessions of its own, which read this database
puts $report "nets without wires $routed: the repaired database goes to the route"
close $report
write_db $result_dir/11_eco_unrouted.odb
