# ==============================================================================
# 9_groute.tcl
# Global routing and timing repair on its parasitics
# ==============================================================================

source flow/common.tcl

set corners {SS FF}
load_stage 8_cts $corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_fanout

# Mirroring in a session of its own, on the clock-tree stage's saved database:
# at the end of that stage's session its result depended on state that the
# database does not hold (trial D6), and here it repeats (trial D8)
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Lower layers keep more room for pin access, as the cells' own M1 and the
# rails crowd M2
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/9_groute_congestion_first.rpt \
  -verbose

estimate_parasitics -global_routing
source flow/reports.tcl
write_timing_report $report_dir/9_groute_timing_first.txt

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
source flow/hold_classes.tcl
file delete $report_dir/9_groute_hold.txt
hold_classes::report $report_dir/9_groute_hold.txt "Before hold repair" $corners $::env(HOLD_MARGIN_PS)
hold_classes::repair $::env(HOLD_MARGIN_PS) $::env(HOLD_MARGIN_LEAF_SCAN_PS) $::env(SETUP_MARGIN_PS) global_routing
hold_classes::report $report_dir/9_groute_hold.txt "After hold repair" $corners $::env(HOLD_MARGIN_PS)
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/9_groute_congestion.rpt

global_connect
check_supplies
check_placement

estimate_parasitics -global_routing
write_timing_report $report_dir/9_groute_timing.txt
write_cell_report   $report_dir/9_groute_cells.txt

save_stage 9_groute
