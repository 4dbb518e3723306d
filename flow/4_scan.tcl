# ==============================================================================
# 4_scan.tcl
# Replace flops by muxed-scan flops
# ==============================================================================

source flow/common.tcl

load_stage 3_pdn

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with every connection carried over. SI is left open
# until the chains are stitched after global placement.
set swapped  0
set excluded {}
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq "NULL"} {
    continue
  }
  if {[chain_excluded $inst]} {
    lappend excluded [$inst getName]
    continue
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst

  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

check_supplies

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_dir/scan.txt w]
puts $report [format "%-24s %8d" "scan flops" $swapped]
puts $report [format "%-24s %8d" "plain flops" [llength $excluded]]
foreach name [lsort $excluded] {
  puts $report "  $name"
}
close $report

save_stage 4_scan
