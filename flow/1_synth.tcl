# ==============================================================================
# 1_synth.tcl
# Yosys synthesis to ASAP7 cells at SS
# ==============================================================================

yosys -import

set top        $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set cell_libs  $::env(SYNTH_LIBS)
set flop_lib   $::env(SYNTH_FLOP_LIB)
set macro_libs $::env(MACRO_LIBS)

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Cells and SRAM macros enter as black boxes from their Liberty
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# The RTL's own parameters, as sign-off reads it
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)

hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# No generic ABC and no full-adder cells: the Liberty mapping below sees whole
# carry chains, which the stock FAx1 and HAxp5 map leaves slow at SS.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops take the names of the registers they hold, for equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use
opt

abc -D $::env(ABC_PERIOD_PS) {*}$liberty {*}$dont_use
opt_clean -purge

setundef -zero
splitnets
opt_clean -purge

hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

check -assert -mapped

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args

proc count_cells {pattern} {
  return [lindex [tee -q -s result.string select -count $pattern] 0]
}

set total [count_cells t:*]
set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-12s %8d" cells $total]
foreach {flavour pattern} {LVT *_ASAP7_75t_L RVT *_ASAP7_75t_R SLVT *_ASAP7_75t_SL} {
  set count [count_cells t:$pattern]
  puts $report [format "%-12s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
foreach {group pattern} {flops t:DFF*_ASAP7* clock_gates t:ICG*_ASAP7* macros t:fakeram*} {
  puts $report [format "%-12s %8d" $group [count_cells $pattern]]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $result_dir/synth.v
