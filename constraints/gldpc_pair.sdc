# ==============================================================================
# gldpc_pair.sdc
# Two-instance top timing constraints for all modes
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
  error "gldpc_pair.sdc: unknown mode $mode"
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

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Func holds scan enable and test mode at 0. Shift holds test mode at 1 and
# leaves scan enable free, so that its paths into both copies are timed at the
# shift clocks.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# Each copy ties its write and read responses to OKAY, so its timing views
# have no arcs to those pins. Case analysis carries the constant to the ports.
set_case_analysis 0 [get_pins {u_dec0/s_axil_bresp* u_dec0/s_axil_rresp*}]
set_case_analysis 0 [get_pins {u_dec1/s_axil_bresp* u_dec1/s_axil_rresp*}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set chain_inputs  [get_ports {llr_in_* data_in_*}]
set chain_outputs [get_ports {llr_out_* data_out_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [concat [all_inputs] [all_outputs]]
# Chain loads are the specification's 5 fF in func; shift mode takes the
# 10 fF of every other port
if {$mode ne "shift"} {
  set_load 5.0 [concat $chain_inputs $chain_outputs]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top takes the specification's budgets as they are. Its registers all
# lie inside the copies. Where the copies are read as hardened blocks,
# at_mean_arrival counts none of them and gives the bare clock, so every
# budget counts from the clock port, and the copies' insertion delay lies
# inside their views' clock-to-output and setup arcs. Flat timing with the
# copies' netlists counts from their registers.
source /opt/signoff/sdc.tcl

set core      [at_mean_arrival clk]
set axi       [at_mean_arrival axi_clk]
set core_half [expr {$core_period / 2.0}]
set axi_half  [expr {$axi_period / 2.0}]

if {$mode eq "shift"} {
  set chain_input  $core_half
  set chain_output $core_half
  set axi_budget   $axi_half
} else {
  set chain_input  515.0
  set chain_output 425.0
  set axi_budget   940.0
}
set core_budget $core_half
set axi_other   $axi_half

# Chains
set_input_delay  {*}$core -max $chain_input  $chain_inputs
set_input_delay  {*}$core -min 0.0           $chain_inputs
set_output_delay {*}$core -max $chain_output $chain_outputs
set_output_delay {*}$core -min 0.0           $chain_outputs

# AXI4-Lite and status
set axi_inputs  [get_ports -filter "direction == input"  s*_axil_*]
set axi_outputs [get_ports -filter "direction == output" s*_axil_*]
set status      [get_ports {status0_* status1_*}]

set_input_delay  {*}$axi -max $axi_budget $axi_inputs
set_input_delay  {*}$axi -min 0.0         $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0.0         $axi_outputs
set_output_delay {*}$axi -max $axi_other  $status
set_output_delay {*}$axi -min 0.0         $status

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

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and axi_rst_n are asynchronous inputs into plain two-flop
# synchronizers. The wire from each port is bounded to one period of its clock
# and has no hold check. The bound is a full period because in test mode the
# ports bypass the synchronizers and reach the AXI4-Lite handshake outputs,
# whose output delay counts against the same bound. The input delay of 0 only
# anchors the bound at the port, since set_max_delay replaces the clocked check.
set_input_delay -clock clk     0.0 [get_ports rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $axi_period  -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
