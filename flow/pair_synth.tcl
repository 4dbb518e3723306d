# ==============================================================================
# pair_synth.tcl
# Yosys netlist of the two-instance top
# ==============================================================================

yosys -import

set result_dir $::env(PAIR_BUILD)

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# The decoder is a hardened block here, so only its ports are kept
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}
read_slang --top gldpc_pair --blackboxed-module gldpc_dec {*}$::env(PAIR_RTL_FILES)
hierarchy -check -top gldpc_pair

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

synth -top gldpc_pair -flatten
opt_clean -purge

# The block's parameters are fixed inside its own netlist
foreach parameter {LIST_SIZE UNLOAD_LATENCY bank} {
  setparam -unset $parameter t:gldpc_dec
}
write_verilog -noattr $result_dir/synth.v
tee -o $result_dir/synth_stat.txt stat
