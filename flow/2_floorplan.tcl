# ==============================================================================
# 2_floorplan.tcl
# Outline, SRAM band, pins, taps and routing layers
# ==============================================================================

source flow/common.tcl

read_views
read_verilog $result_dir/synth.v
link_design $design
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops are counted at their scan twin's area, because the scan stage swaps
# them after the outline is fixed
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin $master]
  if {$twin ne "NULL" && ![chain_excluded $inst]} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Width on a 1.728 um grid, where the site and all vertical tracks meet, so
# abutted copies share one track grid. Height is whole rows. The core starts
# 2.16 um above the south edge, the first row boundary on the M4 pitch, so
# the SRAMs flush with it have their pins on track. One row is left below the
# north edge, because rails on the die edge lose their vias.
set x_grid         1.728
set row_height     0.270
set south_margin   2.160
set north_margin   0.270
set utilization    $::env(CORE_UTILIZATION)
set aspect         $::env(CORE_ASPECT)
set core_area      [expr {($cell_area + $macro_area) / $utilization}]
set margins        [expr {$south_margin + $north_margin}]

# Width W from W * (W / aspect - margins) = core area
set exact_width    [expr {($margins + sqrt($margins ** 2 + 4.0 * $core_area / $aspect)) * $aspect / 2.0}]
set outline_width  [expr {$x_grid * round($exact_width / $x_grid)}]
set outline_height [expr {$row_height * round($outline_width / $aspect / $row_height)}]
set core_height    [expr {$outline_height - $margins}]

initialize_floorplan \
  -die_area  [list 0 0 $outline_width $outline_height] \
  -core_area [list 0 $south_margin $outline_width [expr {$south_margin + $core_height}]] \
  -site      asap7sc7p5t

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros, taps and pins
# ------------------------------------------------------------------------------

source flow/macros.tcl

tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL) \
  -endcap_master   $::env(TAP_CELL) \
  -halo_width_x    $::env(MACRO_HALO) \
  -halo_width_y    $::env(MACRO_HALO)

source flow/pins.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals stay on M1 to M7, because M8 and M9 carry the chip's grid
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-24s %10.2f x %.2f um" outline $outline_width $outline_height]
puts $report [format "%-24s %10.3f" aspect [expr {$outline_width / $outline_height}]]
puts $report [format "%-24s %10.1f um2" "cells at scan area" $cell_area]
puts $report [format "%-24s %10.1f um2" macros $macro_area]
puts $report [format "%-24s %10.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / ($outline_width * $core_height)}]]
close $report

save_stage 2_floorplan
