# ==============================================================================
# gldpc_dec.sdc
# Decoder timing constraints for all modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode and units
# ------------------------------------------------------------------------------

# func and shift are the sign-off modes. The flow mode has the functional
# clocks and budgets but leaves scan_en and test_mode free, so that repair also
# sees the shift paths and the registers behind the clock gates.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "gldpc_dec.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000.0
  set axi_period  10000.0
} else {
  set core_period 943.3
  set axi_period  1886.6
}

# Both clocks come from one source with rising edges aligned, so every path
# between them is timed as synchronous.
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period  [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10% each way
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Func holds scan enable and test mode at 0. Shift holds test mode at 1 and
# leaves scan enable free, so that its paths to the scan flops' SE pins and the
# capture paths through their D inputs are timed at the shift clocks.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set chain_inputs  [get_ports {llr_in_* data_in_*}]
set chain_outputs [get_ports {llr_out_* data_out_*}]

# Chain ports see 5 fF where their partner abuts; in shift they get the
# 10 fF of every other port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [concat [all_inputs] [all_outputs]]
if {$mode ne "shift"} {
  set_load 5.0 [concat $chain_inputs $chain_outputs]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Each budget is the specification's plus 40 ps for the port buffers and wires
# of the level above, so two abutted copies leave 80 ps of the period to the
# seam. instance_id is tied there without a buffer, so it keeps half the
# period alone.
source /opt/signoff/sdc.tcl

set core      [at_mean_arrival clk]
set axi       [at_mean_arrival axi_clk]
set allowance 40.0
set core_half [expr {$core_period / 2.0}]
set axi_half  [expr {$axi_period / 2.0}]

if {$mode eq "shift"} {
  set chain_input  [expr {$core_half + $allowance}]
  set chain_output [expr {$core_half + $allowance}]
  set axi_budget   [expr {$axi_half + $allowance}]
} else {
  set chain_input  [expr {515.0 + $allowance}]
  set chain_output [expr {425.0 + $allowance}]
  set axi_budget   [expr {940.0 + $allowance}]
}
set core_budget [expr {$core_half + $allowance}]
set axi_other   [expr {$axi_half + $allowance}]

# Chains
set_input_delay  {*}$core -max $chain_input  $chain_inputs
set_input_delay  {*}$core -min 0.0           $chain_inputs
set_output_delay {*}$core -max $chain_output $chain_outputs
set_output_delay {*}$core -min 0.0           $chain_outputs

# AXI4-Lite and status
set axi_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set status      [get_ports {status_irq status_busy}]

set_input_delay  {*}$axi -max $axi_budget $axi_inputs
set_input_delay  {*}$axi -min 0.0         $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0.0         $axi_outputs
set_output_delay {*}$axi -max $axi_other  $status
set_output_delay {*}$axi -min 0.0         $status

# Instance number
set_input_delay {*}$core -max $core_half [get_ports instance_id*]
set_input_delay {*}$core -min 0.0        [get_ports instance_id*]

# Scan, chains 0 to 14 in the core domain and chain 15 in the AXI domain
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  [get_ports scan_in\[$chain\]]
  lappend core_scan_outputs [get_ports scan_out\[$chain\]]
}
set test_inputs [concat $core_scan_inputs [get_ports {scan_en test_mode}]]

set_input_delay  {*}$core -max $core_budget $test_inputs
set_input_delay  {*}$core -min 0.0          $test_inputs
set_output_delay {*}$core -max $core_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0          $core_scan_outputs
set_input_delay  {*}$axi  -max $axi_other   [get_ports scan_in\[15\]]
set_input_delay  {*}$axi  -min 0.0          [get_ports scan_in\[15\]]
set_output_delay {*}$axi  -max $axi_other   [get_ports scan_out\[15\]]
set_output_delay {*}$axi  -min 0.0          [get_ports scan_out\[15\]]

# In the flow mode the test controls keep their hold checks but have no setup
# check at the functional clocks. Scan enable changes only between shift and
# capture edges of the test clocks, where the shift mode times it; test mode is
# static through a test and held constant in both sign-off modes.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and axi_rst_n are asynchronous inputs into plain two-flop
# synchronizers. The wire from each port is bounded to one period of its clock
# and has no hold check. The bound is a full period because in test mode the
# ports bypass the synchronizers and reach the AXI4-Lite handshake outputs,
# whose output delay counts against the same bound. The input delay of 0 only anchors the
# bound at the port, since set_max_delay replaces the clocked check.
set_input_delay -clock clk     0.0 [get_ports rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $axi_period  -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
