# ==============================================================================
# 7_dplace.tcl
# Detailed placement and placed-timing reports at SS
# ==============================================================================

source flow/common.tcl

load_stage 6_resize

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The flow mode first, with the test controls free, then func as signed off
proc write_timing_report {file} {
  report_wns                                          > $file
  report_tns                                         >> $file
  report_worst_slack -min                            >> $file
  report_checks -path_delay max -group_path_count 30 -format end >> $file
  report_checks -path_delay max -group_path_count 5 \
    -fields {fanout cap slew input_pins} -digits 1   >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

write_timing_report $report_dir/7_dplace_timing_flow.txt

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
write_timing_report $report_dir/7_dplace_timing_func.txt

# ------------------------------------------------------------------------------
# Area and flavours
# ------------------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set counts   [dict create L 0 R 0 SL 0]
set cells    0
set taps     0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $report_dir/7_dplace_area.txt w]
puts $report [format "%-24s %10d" "placed cells" $cells]
puts $report [format "%-24s %10d" "taps and end caps" $taps]
puts $report [format "%-24s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-24s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %10.1f um2" "core area" $core_area]
puts $report [format "%-24s %10.1f %%" utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts $report [format "%-24s %10d %6.1f %%" $name $count [expr {100.0 * $count / $cells}]]
}
close $report

set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_share > $::env(SLVT_LIMIT_PCT)} {
  error "FLW-0003 SLVT is [format %.1f $slvt_share]% of cells, above $::env(SLVT_LIMIT_PCT)%"
}

# ------------------------------------------------------------------------------
# Database and picture
# ------------------------------------------------------------------------------

save_stage 7_dplace
write_def $result_dir/7_dplace.def
