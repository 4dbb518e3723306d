# ==============================================================================
# clock_tree.tcl
# Clock-tree balancing procedures of the clock-tree stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Latest rising arrival at a pin, in ps, at one corner or over all
proc pin_arrival {pin_name {corner {}}} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set latest -1.0
  set paths  [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$corner ne {} && [lindex [$path tag] 1] ne $corner} {
      continue
    }
    set latest [expr {max($latest, [$path arrival] * 1e12)}]
  }
  $paths finish
  if {$latest < 0} {
    error "FLW-0010 no clock arrival at $pin_name"
  }
  return $latest
}

# Parasitics and arrivals after a change to the tree
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
# Tree walks
# ------------------------------------------------------------------------------

proc is_tree_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# Flops, clock gates and macros; the tree builder's dummy loads are none
proc is_clock_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match {*DFF*} [$master getName]] || \
    [regexp {^(SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# Nets below a root through tree buffers, the root first
proc tree_nets {root} {
  set found {}
  set nets  [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Clock pins of the registers below a net, through buffers only
proc register_pins {root} {
  set pins {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_sink [$iterm getInst]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Clock pins of every register and SRAM below a net, through buffers and
# clock gates
proc sink_names {root} {
  set names {}
  foreach iterm [register_pins $root] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend names {*}[sink_names [[$inst findITerm GCLK] getNet]]
    } else {
      lappend names [iterm_name $iterm]
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Sink placement on the tree
# ------------------------------------------------------------------------------

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a point to the nearest pin of a net
proc net_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest Inf
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return [expr {double($nearest) / $dbu}]
}

# The tree net within reach whose driver's arrival lies nearest to the wanted
# arrival at the sink. Each um of wire is counted as 0.1 ps, so that a near net
# wins among nets of equal arrival.
proc nearest_in_time {iterm wanted candidates reach {limit {}}} {
  if {$limit eq {}} {
    set limit $::env(CTS_ADDED_SINKS)
  }
  lassign [iterm_centre $iterm] x y
  set best {}
  set best_cost Inf
  foreach {net arrival} $candidates {
    if {[dict exists $::added_sinks $net] && [dict get $::added_sinks $net] >= $limit} {
      continue
    }
    set distance [net_distance $net $x $y]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival - $wanted) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq {}} {
    error "FLW-0011 no tree net within $reach um of [iterm_name $iterm] has room"
  }
  dict incr ::added_sinks $best
  return $best
}

set ::added_sinks [dict create]

# Tree nets and the arrival at each one's driver
proc tree_candidates {root} {
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend candidates $net [pin_arrival [iterm_name $driver]]
    }
  }
  return $candidates
}

# ------------------------------------------------------------------------------
# Roots
# ------------------------------------------------------------------------------

# The buffers that a clock port drives are moved under the port, so that the
# port sees one short wire and each root buffer drives the trunk
proc roots_to_port {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set core  [$block getCoreArea]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set row   [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set y     [expr {[$core yMax] - 3 * $row}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
  }
}

# ------------------------------------------------------------------------------
# Clean-up
# ------------------------------------------------------------------------------

# Buffers left driving nothing, removed until none is left
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        odb::dbInst_destroy $inst
        incr removed
      } elseif {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Registers on upper tree nets
# ------------------------------------------------------------------------------

# The tree builder can leave a register straight on an upper net of the tree,
# beside the next level's buffers, when it clusters the sinks (run R4: one flop
# on a fifth-level net reached 61 ps of clock slew at TT). Each such register
# moves to the nearest leaf net of the same tree, so that it stays behind the
# same clock gate; a tree without a leaf gives it a buffer of its own.
proc drives_tree_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc upper_net_registers {root} {
  set found {}
  foreach net [tree_nets $root] {
    if {![drives_tree_buffer $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_clock_sink $inst] && ![[$inst getMaster] isBlock] && \
          ![string match ICG* [[$inst getMaster] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc sinks_to_leaves {roots buffer_master} {
  set block [ord::get_db_block]
  set report {}
  set count 0
  foreach root $roots {
    set leaves {}
    foreach net [tree_nets $root] {
      if {![drives_tree_buffer $net] && [llength [register_pins $net]] > 0} {
        lappend leaves $net
      }
    }
    foreach iterm [upper_net_registers $root] {
      set from [[$iterm getNet] getName]
      lassign [iterm_centre $iterm] x y
      set best {}
      set best_distance Inf
      foreach net $leaves {
        set distance [net_distance $net $x $y]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
      if {$best ne {}} {
        $iterm disconnect
        $iterm connect $best
        lappend report [format "leaf %-44s from %-28s to %-28s %6.1f um" \
          [iterm_name $iterm] $from [$best getName] $best_distance]
      } else {
        set buffer [insert_clock_buffer $iterm $buffer_master clkbuf_leaf_$count clknet_leaf_$count]
        lappend report [format "leaf %-44s from %-28s own buffer %s" [iterm_name $iterm] $from [$buffer getName]]
      }
      incr count
    }
  }
  return $report
}

proc upper_net_registers_all {} {
  set block [ord::get_db_block]
  set roots [list [[$block findBTerm clk] getNet] [[$block findBTerm axi_clk] getNet]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
  }
  set found {}
  foreach root $roots {
    lappend found {*}[upper_net_registers $root]
  }
  return $found
}

# ------------------------------------------------------------------------------
# Leaf buffers far from their registers
# ------------------------------------------------------------------------------

# The tree builder puts the leaf buffers of a sparse gated tree on its H-tree
# grid, which can lie far from the registers. In run R5 such a buffer sat 63 um
# from five flops of u_lane[1] and gave them 60.6 ps of clock slew at TT. A
# leaf buffer whose farthest register lies beyond reach moves to the centre of
# its registers' bounding box. Repeaters and delay buffers stay.
proc sink_reach {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_sink [$iterm getInst]]} {
      lassign [iterm_centre $iterm] pin_x pin_y
      set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  return [expr {double($farthest) / $dbu}]
}

proc centre_leaf_buffers {roots reach} {
  set report {}
  foreach root $roots {
    foreach net [tree_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [drives_tree_buffer $net] || ![string match clkbuf_* [[$driver getInst] getName]] || \
          [llength [register_pins $net]] < 2} {
        continue
      }
      set buffer [$driver getInst]
      lassign [iterm_centre $driver] x y
      set before [sink_reach $net $x $y]
      if {$before <= $reach} {
        continue
      }
      set x_min Inf; set x_max -Inf; set y_min Inf; set y_max -Inf
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_sink [$iterm getInst]]} {
          lassign [iterm_centre $iterm] pin_x pin_y
          set x_min [expr {min($x_min, $pin_x)}]
          set x_max [expr {max($x_max, $pin_x)}]
          set y_min [expr {min($y_min, $pin_y)}]
          set y_max [expr {max($y_max, $pin_y)}]
        }
      }
      set centre_x [expr {($x_min + $x_max) / 2}]
      set centre_y [expr {($y_min + $y_max) / 2}]
      set after [sink_reach $net $centre_x $centre_y]
      if {$after >= $before} {
        continue
      }
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr {int($centre_x - $width / 2)}] [expr {int($centre_y)}]
      lappend report [format "centre %-44s %-36s %6.1f -> %6.1f um" [$buffer getName] [$net getName] $before $after]
    }
  }
  return $report
}
