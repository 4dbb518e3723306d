# ==============================================================================
# restitch.tcl
# Scan chains reordered by clock gate and leaf net
# ==============================================================================

# Sourced by the clock-tree stage once the trees are final and before timing
# repair. Each chain keeps its flops, so the domains and the balance of the
# sixteen chains stay as stitched after global placement. Within a chain the
# flops of one clock gate follow each other, and within those the flops of
# one leaf net, so that a chain crosses between clock branches only at a
# group boundary. Ungated flops form one group for each leaf net.

set block [ord::get_db_block]

proc restitch_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  return [list inst [$driver getInst]]
}

# The scan flop or port behind an SI pin, through buffers
proc restitch_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [restitch_driver $net] kind object
    if {$kind eq "port" || $kind eq ""} {
      return [list $kind $object]
    }
    if {[string match SDFH* [[$object getMaster] getName]]} {
      return [list flop $object]
    }
    if {![string match BUF* [[$object getMaster] getName]]} {
      return [list other $object]
    }
    set net [[$object findITerm A] getNet]
  }
  return [list other {}]
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate above a flop through tree buffers, or ungated
proc restitch_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ungated
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set up [$driver getInst]
    if {[string match ICG* [[$up getMaster] getName]]} {
      return [$up getName]
    }
    set net [[$up findITerm A] getNet]
  }
  return ungated
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set successor [dict create]
set heads     [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [restitch_source [$inst findITerm SI]] kind object
  switch $kind {
    flop    { dict set successor $object $inst }
    port    { dict set heads $object $inst }
    default { error "FLW-0020 [$inst getName]/SI is not on a chain" }
  }
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $heads scan_in\[$chain\]]} {
    error "FLW-0021 no flop behind scan_in\[$chain\]"
  }
  set flop  [dict get $heads scan_in\[$chain\]]
  set flops [list $flop]
  while {[dict exists $successor $flop]} {
    set flop [dict get $successor $flop]
    lappend flops $flop
  }
  lappend chains $flops
}

# ------------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------------

# Groups go down the west half of the chain's flops and up the east half, as
# stitched, by their centres; a gate's leaf nets follow each other the same
# way, and the flops of one leaf net in nearest-neighbour order.
proc serpentine {items split} {
  set west {}
  set east {}
  foreach item $items {
    if {[lindex $item 1] < $split} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  return [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]]
}

proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $flops {
      lassign $entry - fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $flops $best] inst x y
    lappend order $inst
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc group_centre {entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    incr sx [lindex $entry 1]
    incr sy [lindex $entry 2]
  }
  return [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
}

set new_chains {}
set group_counts {}
foreach flops $chains {
  set entries {}
  set xs {}
  foreach flop $flops {
    lassign [restitch_centre $flop] x y
    lappend entries [list $flop $x $y]
    lappend xs $x
  }
  set split [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]

  # Top groups: one a clock gate, one an ungated leaf net
  set groups [dict create]
  foreach entry $entries {
    set flop [lindex $entry 0]
    set gate [restitch_gate $flop]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    set key  [expr {$gate eq "ungated" ? "leaf $leaf" : "gate $gate"}]
    dict lappend groups $key [concat $entry [list $leaf]]
  }
  set top {}
  dict for {key members} $groups {
    lappend top [concat [list $key] [group_centre $members]]
  }

  lassign [restitch_centre [lindex $flops 0]] x y
  set order {}
  foreach group [serpentine $top $split] {
    set members [dict get $groups [lindex $group 0]]
    set leaves [dict create]
    foreach member $members {
      dict lappend leaves [lindex $member 3] [lrange $member 0 2]
    }
    set leaf_items {}
    dict for {leaf items} $leaves {
      lappend leaf_items [concat [list $leaf] [group_centre $items]]
    }
    foreach leaf_item [serpentine $leaf_items $split] {
      set ordered [nearest_order [dict get $leaves [lindex $leaf_item 0]] $x $y]
      lappend order {*}$ordered
      lassign [restitch_centre [lindex $ordered end]] x y
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "FLW-0022 reordering changed a chain's length"
  }
  lappend new_chains $order
  lappend group_counts [dict size $groups]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set report [open $report_dir/8_cts_scan_chains.txt w]
puts $report [format "%-6s %6s %7s  %-40s %s" chain length groups first last]

set chain 0
foreach old $chains new $new_chains {
  set head_net [[[lindex $old 0] findITerm SI] getNet]

  # The flop or buffer that drives scan_out
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set tail_load {}
  lassign [restitch_driver $out_net] kind object
  if {$kind eq "inst" && [string match SDFH* [[$object getMaster] getName]]} {
    set tail_load [$block findBTerm scan_out\[$chain\]]
  } else {
    set tail_load [$object findITerm A]
  }

  foreach flop $new {
    [$flop findITerm SI] disconnect
  }
  set previous $head_net
  foreach flop $new {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  $tail_load disconnect
  $tail_load connect $previous

  puts $report [format "%-6d %6d %7d  %-40s %s" $chain [llength $new] [lindex $group_counts $chain] \
    [[lindex $new 0] getName] [[lindex $new end] getName]]
  incr chain
}
close $report

# Buffers that the repair had put on the old chain nets now drive nothing
remove_dangling_buffers
