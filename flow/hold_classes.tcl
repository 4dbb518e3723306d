# ==============================================================================
# hold_classes.tcl
# Hold endpoints and hold buffers by the class of endpoint they serve
# ==============================================================================

# Sourced by the clock-tree and global-route stages, before and after hold
# repair, and by scripts/hold_table.tcl on any saved database. Classes:
#   scan, across gates     SI pin whose launching flop hangs below another
#                          clock gate (the ungated flops count as one gate)
#   scan, one gate         SI pin launched below the same clock gate, split
#                          into one leaf net and across leaf nets
#   scan, from port        SI pin of a chain's first flop
#   SRAM data, address, enable   wd_in, addr_in and we_in/ce_in pins
#   scan enable            SE pins of scan flops and clock gates
#   register, other        every other register or clock-gate input
#   port                   output ports
# The mode of a class follows from its pins: SI pins are read only in shift,
# every other class is a functional path.

namespace eval hold_classes {
  variable group_cache [dict create]
}

proc hold_classes::is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The clock gate above a register, or "ungated"; and the leaf net at its pin
proc hold_classes::clock_group {inst} {
  variable group_cache
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  if {[dict exists $group_cache $leaf]} {
    return [list [dict get $group_cache $leaf] $leaf]
  }
  set group ungated
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set up [$driver getInst]
    if {[string match ICG* [[$up getMaster] getName]]} {
      set group [$up getName]
      break
    }
    set input [$up findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set group_cache $leaf $group
  return [list $group $leaf]
}

# The flop or port that launches the data at a pin, through buffers
proc hold_classes::launcher {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc hold_classes::pin_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    switch -glob $pin {
      wd_in*   { return "SRAM data" }
      addr_in* { return "SRAM address" }
      default  { return "SRAM enable" }
    }
  }
  if {$pin eq "SE"} {
    return "scan enable"
  }
  if {$pin eq "SI" && [string match SDF* [$master getName]]} {
    set source [launcher $iterm]
    if {$source eq "port"} {
      return "scan, from port"
    }
    if {$source eq {} || [[$source getMaster] isBlock] || [$source findITerm CLK] eq "NULL"} {
      return "scan, other"
    }
    lassign [clock_group $inst]   capture_group capture_leaf
    lassign [clock_group $source] launch_group  launch_leaf
    if {$capture_group ne $launch_group} {
      return "scan, across gates"
    }
    if {$capture_leaf eq $launch_leaf} {
      return "scan, one gate, one leaf"
    }
    return "scan, one gate, across leaves"
  }
  return "register, other"
}

proc hold_classes::class_names {} {
  return [list "scan, across gates" "scan, one gate, across leaves" "scan, one gate, one leaf" \
    "scan, from port" "scan, other" "scan enable" "SRAM data" "SRAM address" "SRAM enable" "register, other" port]
}

proc hold_classes::mode_of {class} {
  if {$class eq "scan enable"} {
    return both
  }
  return [expr {[string match scan* $class] ? "shift" : "func"}]
}

proc hold_classes::is_endpoint {iterm} {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin ne "clk"}]
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin eq "ENA" || $pin eq "SE"}]
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {$pin ne "CLK"}]
}

# Endpoints by class: a dict of class -> list of pin names and count
proc hold_classes::endpoints {} {
  set block [ord::get_db_block]
  set result [dict create]
  foreach class [class_names] {
    dict set result $class {}
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[is_endpoint $iterm]} {
        dict lappend result [pin_class $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict lappend result port [$bterm getName]
    }
  }
  return $result
}

# The endpoints that a hold buffer serves, through buffers and, where the
# repair put it ahead of logic, through that logic's fan-out
proc hold_classes::served {inst} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet] 0]
  set seen [dict create]
  while {[llength $nets] && [dict size $seen] < 400} {
    set nets [lassign $nets net depth]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set master [$load getMaster]
      if {[is_endpoint $iterm]} {
        lappend found [list [pin_class $iterm] "[$load getName]/[[$iterm getMTerm] getName]"]
      } elseif {![$master isBlock] && [$load findITerm CLK] eq "NULL" && $depth < 12} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $found
}

# Hold buffers by the class of their endpoints; a buffer that serves several
# classes counts as mixed
proc hold_classes::buffers {{pattern hold*}} {
  set counts [dict create]
  foreach class [concat [class_names] mixed none] {
    dict set counts $class 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set classes [lsort -unique [lmap entry [served $inst] {lindex $entry 0}]]
    if {![llength $classes]} {
      dict incr counts none
      continue
    }
    if {[llength $classes] > 1} {
      dict incr counts mixed
    } else {
      dict incr counts [lindex $classes 0]
    }
  }
  return $counts
}

proc hold_classes::pin_hold_slack {name corner} {
  if {[string first / $name] < 0} {
    set pin [sta::get_port_pin [get_ports $name]]
  } else {
    set pin [sta::find_pin $name]
  }
  set worst Inf
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {$corner ne {} && [lindex [$path tag] 1] ne $corner} {
          continue
        }
        set slack [$path slack]
        if {$slack < 1e20} {
          set worst [expr {min($worst, $slack * 1e12)}]
        }
      }
      $paths finish
    }
  }
  return $worst
}

# Table of endpoint classes: endpoints, worst hold slack at each corner,
# endpoints under the margin, and the hold buffers serving each class
proc hold_classes::report {file title corners margin_ps {buffer_pattern hold*}} {
  sta::worst_slack_cmd min
  set endpoints [endpoints]
  set buffers   [buffers $buffer_pattern]
  set out [open $file a]
  puts $out "$title"
  set header [format "%-30s %-5s %9s" class mode endpoints]
  foreach corner $corners {
    append header [format " %10s" "worst $corner"]
  }
  append header [format " %9s %9s" "under $margin_ps" buffers]
  puts $out $header
  set total_buffers 0
  foreach class [class_names] {
    set names [dict get $endpoints $class]
    set line [format "%-30s %-5s %9d" $class [mode_of $class] [llength $names]]
    set under 0
    foreach corner $corners {
      set worst Inf
      foreach name $names {
        set slack [pin_hold_slack $name $corner]
        set worst [expr {min($worst, $slack)}]
        if {![dict exists $::hold_classes::seen $name] || $slack < [dict get $::hold_classes::seen $name]} {
          dict set ::hold_classes::seen $name $slack
        }
      }
      append line [format " %10s" [expr {$worst == Inf ? "-" : [format %.1f $worst]}]]
    }
    foreach name $names {
      if {[dict get $::hold_classes::seen $name] < $margin_ps} {
        incr under
      }
    }
    set count [dict get $buffers $class]
    incr total_buffers $count
    append line [format " %9d %9d" $under $count]
    puts $out $line
  }
  foreach class {mixed none} {
    set count [dict get $buffers $class]
    incr total_buffers $count
    puts $out [format "%-30s %-5s %9s %s %9d" "buffers, $class endpoints" - - \
      [string repeat " " [expr {11 * [llength $corners] + 9}]] $count]
  }
  puts $out [format "%-30s %-5s %9s %s %9d" "hold buffers" - - \
    [string repeat " " [expr {11 * [llength $corners] + 9}]] $total_buffers]
  puts $out ""
  close $out
  if {[info exists ::env(HOLD_DUMP)] && $::env(HOLD_DUMP) ne ""} {
    set dump [open $::env(HOLD_DUMP) w]
    foreach class [class_names] {
      foreach name [dict get $endpoints $class] {
        set slacks [lmap corner $corners {pin_hold_slack $name $corner}]
        puts $dump [join [concat [list $name [string map {" " _} $class]] $slacks] "\t"]
      }
    }
    close $dump
  }
  set ::hold_classes::seen [dict create]
}

set ::hold_classes::seen [dict create]

# Hold repair to the flow's margin, except scan hops within one leaf net,
# which are repaired to a margin of their own: their hold moved by at most
# 8.8 ps from global route to extraction in runs R1 and R2, against up to
# 24.7 ps for the other classes. The exclusion lives only in this session.
proc hold_classes::repair {margin leaf_margin setup_margin parasitics} {
  set names [dict get [endpoints] "scan, one gate, one leaf"]
  set pins  [lmap name $names {sta::find_pin $name}]
  if {[llength $pins]} {
    set_false_path -hold -to $pins
  }
  estimate_parasitics -$parasitics
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  if {[llength $pins]} {
    unset_path_exceptions -hold -to $pins
  }
  estimate_parasitics -$parasitics
  repair_timing -hold -hold_margin $leaf_margin -setup_margin $setup_margin
}
