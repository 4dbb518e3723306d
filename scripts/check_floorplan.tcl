# ==============================================================================
# check_floorplan.tcl
# Placed block against floorplan and scan targets
# ==============================================================================

# openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB, CHECK_REPORT and
# the flow's settings in the environment (flow/flow.mk exports them)

set failures 0
set lines    {}

proc verdict {item passed detail} {
  lappend ::lines [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc finish {} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set report [open $::env(CHECK_REPORT) w]
  puts $report [join $::lines \n]
  puts $report [expr {$::failures ? "FLOORPLAN CHECK FAIL ($::failures)" : "FLOORPLAN CHECK PASS"}]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

foreach name {CHECK_ODB CHECK_REPORT CORE_UTILIZATION CORE_ASPECT MAX_ROUTING_LAYER MACRO_HALO STACK_GAP_UM} {
  if {![info exists ::env($name)]} {
    verdict settings 0 "$name is not set"
    finish
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  verdict database 0 "$::env(CHECK_ODB) does not exist"
  finish
}

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

verdict "utilization setting" [expr {abs($::env(CORE_UTILIZATION) - 0.54) < 1e-6}] "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
verdict "aspect setting"      [expr {abs($::env(CORE_ASPECT) - 1.6) < 1e-6}]      "CORE_ASPECT $::env(CORE_ASPECT)"
verdict "routing setting"     [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}]          "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 1.6) <= 0.05}] \
  [format "%.3f (%.2f x %.2f um), target 1.6 +- 0.05" $aspect [microns [$die dx]] [microns [$die dy]]]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used   [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
# The target holds at placement; the tree and repair add cells after it
if {[info exists ::env(CHECK_SCAN_GROUPS)] && $::env(CHECK_SCAN_GROUPS)} {
  lappend ::lines [format "%-4s %-22s %s" INFO utilization \
    [format "%.1f %% of the core (cells, taps, macros), judged at placement only" $utilization]]
} else {
  verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] \
    [format "%.1f %% of the core (cells, taps, macros), target 54 +- 2" $utilization]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The band is the SRAM stack's height above the core's south edge: the prior
# column, two SRAMs of 46.8 um and the gap between them
set band_top [expr {[$core yMin] + round((93.6 + $::env(STACK_GAP_UM)) * $dbu)}]
set macros   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict "macro count" [expr {[llength $macros] == 9}] "[llength $macros] SRAMs, 9 planned"

# The side of a macro that holds its signal pins, after orientation
proc pin_side {inst} {
  set box   [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [dict create \
      west  [expr {[$pin xMin] - [$box xMin]}] \
      east  [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] \
      north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# Free width in front of an edge, to the next macro or the die
proc free_width {inst side} {
  set box [$inst getBBox]
  switch $side {
    west { set free [expr {[$box xMin] - [$::die xMin]}] }
    east { set free [expr {[$::die xMax] - [$box xMax]}] }
    default { return 0 }
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set facing [$other getBBox]
    if {[$facing yMax] <= [$box yMin] || [$facing yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$facing xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$facing xMax])}]
    }
    if {$side eq "east" && [$facing xMin] >= [$box xMax]} {
      set free [expr {min($free, [$facing xMin] - [$box xMax])}]
    }
  }
  return $free
}

set halo_required [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]

  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] &&
                    [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set band   [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= $band_top}]
  verdict "macro place" [expr {$inside && $fixed && $band}] \
    [format "%s at (%.2f %.2f)-(%.2f %.2f) %s" $name [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]] [$inst getPlacementStatus]]

  # Stacked SRAMs stand the stack gap above one that is flush with the core's edge
  set resting [expr {[$box yMin] == [$core yMin]}]
  set gap     [expr {round($::env(STACK_GAP_UM) * $dbu)}]
  foreach other $macros {
    set below [$other getBBox]
    if {[$below yMax] + $gap == [$box yMin] && [$below xMin] == [$box xMin]} {
      set resting 1
    }
  }
  verdict "macro flush" $resting "$name on the south edge or the stack gap above its stack"

  set overlap {}
  foreach other $macros {
    set facing [$other getBBox]
    set dx [expr {min([$box xMax], [$facing xMax]) - max([$box xMin], [$facing xMin])}]
    set dy [expr {min([$box yMax], [$facing yMax]) - max([$box yMin], [$facing yMin])}]
    if {$other ne $inst && $dx > 0 && $dy > 0} {
      lappend overlap [$other getName]
    }
  }
  verdict "macro overlap" [expr {![llength $overlap]}] "$name overlaps {$overlap}"

  set side [pin_side $inst]
  set free [microns [free_width $inst $side]]
  verdict "macro orientation" [expr {$orient in {R0 MY} && $free >= 10.0}] \
    [format "%s %s, pins face %s over %.1f um" $name $orient $side $free]

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict "keep-out" 0 "$name has no halo"
  } else {
    set widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    verdict "keep-out" [expr {[tcl::mathfunc::min {*}$widths] >= $halo_required}] \
      "$name halo [lmap width $widths {microns $width}] um"
  }
}

# No row may enter a keep-out
set intrusions 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set dx  [expr {min([$row_box xMax], [$box xMax] + $halo_required) - max([$row_box xMin], [$box xMin] - $halo_required)}]
    set dy  [expr {min([$row_box yMax], [$box yMax] + $halo_required) - max([$row_box yMin], [$box yMin] - $halo_required)}]
    if {$dx > 0 && $dy > 0} {
      incr intrusions
    }
  }
}
verdict "keep-out rows" [expr {$intrusions == 0}] "$intrusions rows inside a keep-out"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return {}
  }
  set shapes [[lindex $bpins 0] getBoxes]
  if {[llength $shapes] != 1} {
    return {}
  }
  set shape [lindex $shapes 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {[$shape xMin] == [$::die xMin]} {
    set side west
  } elseif {[$shape xMax] == [$::die xMax]} {
    set side east
  } elseif {[$shape yMax] == [$::die yMax]} {
    set side north
  } elseif {[$shape yMin] == [$::die yMin]} {
    set side south
  } else {
    set side inside
  }
  return [list $side [[$shape getTechLayer] getName] $x $y]
}

set misplaced {}
set unpartnered {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set name  [$bterm getName]
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place side layer x y
  if {[regexp {^(llr|data)_in_} $name]} {
    if {$side ne "west" || $layer ni {M4 M6}} {
      lappend misplaced "$name $side $layer"
    }
    set partner [$block findBTerm [string map {_in_ _out_} $name]]
    if {$partner eq "NULL"} {
      lappend unpartnered "$name has no output"
      continue
    }
    set partner_place [pin_place $partner]
    lassign $partner_place partner_side partner_layer partner_x partner_y
    if {$partner_side ne "east" || $partner_layer ne $layer || $partner_y != $y} {
      lappend unpartnered "[$partner getName] $partner_side $partner_layer [microns $partner_y], input [microns $y] $layer"
    }
  } elseif {[regexp {^(llr|data)_out_} $name]} {
    if {$side ne "east"} {
      lappend misplaced "$name $side $layer"
    }
  } elseif {$side ne "north" || $layer ni {M5 M7}} {
    lappend misplaced "$name $side $layer"
  }
}
verdict "pin sides" [expr {![llength $misplaced]}] \
  "$count ports, off their side: [llength $misplaced] [lrange $misplaced 0 3]"
verdict "chain pin pairs" [expr {![llength $unpartnered]}] \
  "outputs off their input's offset or layer: [llength $unpartnered] [lrange $unpartnered 0 3]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer M7] getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
verdict "routing layers" [expr {$block_top > 0 && $block_top <= $top_level}] \
  "block's top routing level $block_top, M7 is $top_level"

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
verdict "supply layers" [expr {![llength $high]}] "shapes above M7: [llength [lsort -unique $high]]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $drivers
}

# Clock port behind a flop, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0 1]
    set input  [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict "scan flops" [expr {$scan_flops > 0}] "$scan_flops muxed-scan flops"

# Once the clock-tree stage has reordered the chains, the flops of one clock
# gate follow each other on a chain, and so do those of one leaf net
set check_groups [expr {[info exists ::env(CHECK_SCAN_GROUPS)] && $::env(CHECK_SCAN_GROUPS)}]

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ungated
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set up [$driver getInst]
    if {[string match ICG* [[$up getMaster] getName]]} {
      return [$up getName]
    }
    set net [[$up findITerm A] getNet]
  }
  return unknown
}

# The first gate or leaf net whose flops stand in two runs on a chain
proc group_splits {flops} {
  foreach kind {gate leaf} {
    set seen [dict create]
    set last {}
    foreach flop $flops {
      if {$kind eq "gate"} {
        set key [clock_gate_of $flop]
        if {$key eq "ungated"} {
          set last {}
          continue
        }
      } else {
        set key [[[$flop findITerm CLK] getNet] getName]
      }
      if {$key ne $last && [dict exists $seen $key]} {
        return "$kind $key"
      }
      dict set seen $key 1
      set last $key
    }
  }
  return ""
}

set visited 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm scan_out\[$chain\]]
  if {$bterm eq "NULL"} {
    verdict "chain $chain" 0 "no port scan_out\[$chain\]"
    continue
  }
  set length  0
  set order   {}
  set domain  [expr {$chain < 15 ? "clk" : "axi_clk"}]
  set drivers [driver_of [$bterm getNet]]
  set problem ""
  while {$problem eq ""} {
    if {[llength $drivers] != 1} {
      set problem "[llength $drivers] drivers after $length flops"
      break
    }
    lassign [lindex $drivers 0] kind object pin
    # Port, repair and hold buffers of the later stages sit on the chains
    if {$kind eq "inst" && [string match BUF* [[$object getMaster] getName]]} {
      set drivers [driver_of [[$object findITerm A] getNet]]
      continue
    }
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$chain\]"} {
        set problem "starts at $object"
      }
      break
    }
    if {![string match SDFH* [[$object getMaster] getName]] || $pin ne "QN"} {
      set problem "driven by [$object getName]/$pin"
      break
    }
    if {[string match {u_rst_*} [$object getName]]} {
      set problem "passes the synchronizer flop [$object getName]"
      break
    }
    if {[clock_source $object] ne $domain} {
      set problem "[$object getName] is clocked by [clock_source $object], not $domain"
      break
    }
    incr length
    lappend order $object
    set drivers [driver_of [[$object findITerm SI] getNet]]
  }
  incr visited $length
  if {$check_groups && $problem eq ""} {
    set split [group_splits $order]
    if {$split ne ""} {
      set problem "not grouped: $split"
    }
  }
  verdict "chain $chain" [expr {$problem eq "" && $length > 0}] "$length flops $problem"
}
verdict "chain cover" [expr {$visited == $scan_flops}] "$visited of $scan_flops scan flops on chains"

finish
