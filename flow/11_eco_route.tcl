# ==============================================================================
# 11_eco_route.tcl
# Windowed detailed route of the ECO's unrouted nets
# ==============================================================================

source flow/common.tcl

read_db $result_dir/11_eco_unrouted.odb
set block  [ord::get_db_block]
set report [open $report_dir/11_eco.txt a]
fconfigure $report -buffering line
set attempt $::env(ECO_ROUTE_ATTEMPT)
puts $report "route attempt $attempt, in a session of its own"

# ------------------------------------------------------------------------------
# Route window
# ------------------------------------------------------------------------------

# The router does not read a routed database back as the session that routed
# it saw it. On run R6's routed database, unchanged, one pass of
# detailed_route in a new session reports 693 metal-spacing markers, every one
# on a clock net, whose non-default rule asks for 36 nm on M1 to M3 where the
# routing session left 18. A whole-block route of an ECO also runs every pass
# over the whole block (16 minutes and 33 GB a pass on this machine).
#
# So the route has a window: the pins of the nets without wires, 5 um around.
# Every net with wires and a pin in the window stays the router's own net,
# with its non-default rule taken off for the route (the router would read
# the rule's default-width segments at its spacing), so that its pins and
# wires are checked and can be moved. Every other net with wires is made
# special, so that the router leaves it alone. The router reads a special
# net's special wiring only, never its wires, so a held net's wires are
# copied as special wiring wherever they come within reach of the route, and
# the router sees them as fixed shapes. Without that copy a new wire that
# crossed a held one was a short that the router did not report (trial E15:
# 0 markers, 77 routing violations at sign-off). The copies are deleted
# after the route. A held net's guides are taken off, since the router stops
# on a special net's guides (DRT-0218), and its wires are copied to a wire of
# the block's own and attached again after the route, since the router
# deletes a special net's wires when it writes its result. The access points
# that the routing session stored on the instance pins are cleared first:
# with them, the router crashed while writing its own (signal 11 in
# updateDbAccessPoints).
set window_um 5.0
set bloat     [expr {round($window_um * [$block getDbUnitsPerMicron])}]

proc net_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

set routed  {}
set windows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || \
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend routed [$net getName]
  set x1 {}
  foreach box [net_boxes $net] {
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend windows [list [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
}

# Nets at whose pins an earlier attempt stopped on DRT-1231 lose their wires
# and are routed from their guides. They do not widen the window.
set cleared_file $result_dir/11_eco_cleared.txt
set cleared {}
if {[file exists $cleared_file]} {
  set file    [open $cleared_file]
  set cleared [read -nonewline $file]
  close $file
}
foreach name $cleared {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A wire's paths, points, vias and rectangles, without its rules. A
# rectangle counts by its place in the wire only, since the decoder's call for
# its size takes reference arguments that Tcl cannot pass.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 - 3 { lappend items "path [[$decoder getLayer] getName]" }
      4             { lappend items "point [$decoder getPoint]" }
      5             { lappend items "point [$decoder getPoint_ext]" }
      6             { lappend items "via [[$decoder getVia] getName]" }
      7             { lappend items "via [[$decoder getTechVia] getName]" }
      8             { lappend items "rect" }
    }
  }
  rename $decoder ""
  return $items
}

proc in_window {net} {
  foreach box [net_boxes $net] {
    foreach window $::windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMin] <= $x2 && $x1 <= [$box xMax] && [$box yMin] <= $y2 && $y1 <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# A wire's segments and vias that lie in the route's reach, as arguments of
# dbSBox_create. A via is placed by its origin, which is the shape's corner
# less the via's own.
proc shapes_in_reach {wire} {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box   [$shape getBox]
      if {![in_reach $box]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        lappend shapes [list $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  rename $paths ""
  rename $path  ""
  rename $item  ""
  return $shapes
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set held   {}
set fixed  {}
set fixed_shapes 0
set kept   [dict create]
set copies [dict create]
set open   {}
set rules  [dict create]
set ruled  [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[in_window $net]} {
    lappend open $net
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set ruled [$net getName] $copy
      $net setNonDefaultRule NULL
    }
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set kept [$net getName] $guides
  $net clearGuides
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set copies [$net getName] $copy
  $net setSpecial
  lappend held $net
}

# Route reach, as tiles: the window and the guides of every net that the
# router may route or move, 10 um around. E18 gave the router the held wires
# near the routed nets' guides only, and a window net that it moved along its
# own guides, 1 um beyond that reach, shorted to a held M5 wire.
set tile_um  5.0
set reach_um 10.0
set tile     [expr {round($tile_um * [$block getDbUnitsPerMicron])}]
set margin   [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
array set ::reach {}
proc add_reach {x1 y1 x2 y2} {
  for {set i [expr {($x1 - $::margin) / $::tile}]} {$i <= ($x2 + $::margin) / $::tile} {incr i} {
    for {set j [expr {($y1 - $::margin) / $::tile}]} {$j <= ($y2 + $::margin) / $::tile} {incr j} {
      set ::reach($i,$j) 1
    }
  }
}
proc in_reach {box} {
  for {set i [expr {[$box xMin] / $::tile}]} {$i <= [$box xMax] / $::tile} {incr i} {
    for {set j [expr {[$box yMin] / $::tile}]} {$j <= [$box yMax] / $::tile} {incr j} {
      if {[info exists ::reach($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}
foreach window $windows {
  add_reach {*}$window
}
set guides 0
foreach net [concat [lmap name [concat $routed $cleared] {$block findNet $name}] $open] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    add_reach [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr guides
  }
}

foreach net $held {
  set shapes [shapes_in_reach [$net getWire]]
  if {[llength $shapes]} {
    if {[llength [$net getSWires]]} {
      error "11_eco: held net [$net getName] has special wiring of its own"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $swire {*}$shape NONE
    }
    lappend fixed $net
    incr fixed_shapes [llength $shapes]
  }
}
puts $report "route window: [llength $windows] boxes of the routed nets' pins, $window_um um around"
puts $report "nets to route [llength $routed], nets with wires in the window [llength $open] ([dict size $rules] with their non-default rule taken off), nets held [llength $held]"
puts $report "route reach: [array size ::reach] tiles of $tile_um um, from $guides guides and the window, $reach_um um around; held nets in it given special wiring [llength $fixed], with $fixed_shapes shapes"

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router can stop on a pin of a window net that has no access point
# (DRT-1231): a net that no repair touched, whose wire from before ends on the
# pin. That net is then written to the list of nets to clear, and the session
# ends with status 3 so that make runs the route again in a new one, at most
# ECO_ACCESS_RETRIES times.
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc           $report_dir/11_eco_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1
} message]
set route_log [utl::teeStringEnd]
if {$failed && [regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
  }
  if {$iterm ne "NULL" && [set access_net [$iterm getNet]] ne "NULL" && \
      [$access_net getWire] ne "NULL" && [$access_net getName] ni $cleared} {
    set file [open $cleared_file a]
    puts $file [$access_net getName]
    close $file
    puts $report "route attempt $attempt stopped on DRT-1231 at $pin: [$access_net getName] is cleared for the next attempt"
    close $report
    exit 3
  }
  puts $report "route attempt $attempt stopped on DRT-1231 at $pin, which has no wired net to clear"
}
puts $report "nets cleared for pin access [llength $cleared]: $cleared"

set unfixed 0
foreach net $fixed {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr unfixed
  }
}
puts $report "special wiring of held nets deleted $unfixed"
set restored 0
set rewired  0
foreach net $held {
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
  [dict get $copies [$net getName]] attach $net
  foreach entry [dict get $kept [$net getName]] {
    lassign $entry layer via x1 y1 x2 y2 congested jumper term
    set rect  [odb::new_Rect $x1 $y1 $x2 $y2]
    set guide [odb::dbGuide_create $net $layer $via $rect $congested]
    odb::delete_Rect $rect
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
    incr restored
  }
}
# The router writes the wires of a net without its rule back as the rule's
# default-width segments (TAPER). Where it did not move them, the wires from
# before the route, with their rule, are attached again.
set unmoved 0
set moved   {}
dict for {name rule} $rules {
  set net  [$block findNet $name]
  set copy [dict get $ruled $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
    odb::dbWire_destroy $wire
    $copy attach $net
    incr unmoved
  } else {
    odb::dbWire_destroy $copy
    lappend moved $name
  }
  $net setNonDefaultRule $rule
}
puts $report "nets routed without their rule: $unmoved unmoved, with their wires from before the route; [llength $moved] moved, with the router's wires: $moved"
puts $report "guides put back $restored, wires attached again [llength $held], of which $rewired had router-written wires deleted first"
if {$failed} {
  puts $report "detailed route stopped: $message"
  close $report
  error $message
}

# Every signal net with more than one pin must have wires again
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}

global_connect
check_supplies
save_stage 11_eco

set markers 0
set drc [open $report_dir/11_eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts $report "router markers $markers"
puts $report "nets left without wires: [llength $unrouted] $unrouted"
close $report
if {$markers || [llength $unrouted]} {
  error "11_eco: $markers router markers and [llength $unrouted] nets without wires after the ECO route"
}
