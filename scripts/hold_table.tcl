# ==============================================================================
# hold_table.tcl
# Hold endpoints and hold buffers by class on a saved block database
# ==============================================================================

# Run from the project's root with the flow's environment (flow/flow.mk):
#   HOLD_ODB       database to read
#   HOLD_PARASITICS placement, global_routing, or a SPEF file
#   HOLD_REPORT    report file (appended)
#   HOLD_TITLE     title line of the table
# It times the flow mode of the SDC at SS and FF, as the stages do.

source flow/common.tcl
source flow/hold_classes.tcl

set corners {SS FF}
read_views $corners
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc

switch $::env(HOLD_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing {
    # Global routes are not saved in the database, so they are made again
    # with the stage's settings
    set_routing_layers \
      -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  default {
    foreach corner $corners {
      read_spef -corner $corner $::env(HOLD_PARASITICS)
    }
  }
}

hold_classes::report $::env(HOLD_REPORT) $::env(HOLD_TITLE) $corners $::env(HOLD_MARGIN_PS)
