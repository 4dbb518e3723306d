# ==============================================================================
# 5_gplace.tcl
# Timing-driven global placement and scan stitching
# ==============================================================================

source flow/common.tcl

load_stage 4_scan

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(PLACE_DENSITY)

# The placer keeps the buffers of its timing passes; they need supplies
global_connect

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/stitch.tcl

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_supplies
check_constrained

estimate_parasitics -placement

set report [open $report_dir/5_gplace_timing.txt w]
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report

save_stage 5_gplace
