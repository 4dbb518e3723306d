# ==============================================================================
# stitch.tcl
# Sixteen scan chains stitched by placed location
# ==============================================================================

# Chains 0 to 14 take the core domain's scan flops and chain 15 the AXI
# domain's. Core flops are cut into 15 strips of equal count from west to
# east; each chain runs down the west half of its strip and back up the east
# half, so both its ends lie near the north pins.

set block       [ord::get_db_block]
set core_chains 15

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  error "stitch.tcl: no clock port behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Down the west half, up the east half
proc u_order {flops} {
  set by_x   [lsort -integer -index 1 $flops]
  set half   [expr {[llength $by_x] / 2}]
  set west   [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east   [lsort -integer -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

set core_flops {}
set axi_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set entry [concat [list $inst] [centre $inst]]
  switch [clock_source $inst] {
    clk     { lappend core_flops $entry }
    axi_clk { lappend axi_flops  $entry }
    default { error "stitch.tcl: [$inst getName] is clocked by neither clock" }
  }
}

set chains {}
set by_x   [lsort -integer -index 1 $core_flops]
set count  [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [u_order [lrange $by_x $first $last]]
}
lappend chains [u_order $axi_flops]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %6s  %-40s %s" chain length first last]

set chain 0
foreach flops $chains {
  if {![llength $flops]} {
    error "stitch.tcl: chain $chain is empty"
  }
  set previous [port_net scan_in\[$chain\]]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # scan_out is tied low in the RTL; the tie cell goes once it drives nothing
  set bterm [$block findBTerm scan_out\[$chain\]]
  set tied  [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {![llength $loads]} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $report [format "%-6d %6d  %-40s %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report
