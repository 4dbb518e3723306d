# ==============================================================================
# 6_resize.tcl
# Electrical repair after global placement
# ==============================================================================

source flow/common.tcl

# FF as well as SS, since the kit's FF views give each input about a fifth
# more capacitance (AO21x1 A1: 0.62 fF at FF, 0.51 at SS), which a long net's
# wire resistance turns into slew
set corners {SS FF}
load_stage 5_gplace $corners
set_flow_fanout

# Tie cells are split first, so that each constant load has a tie cell of its own
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# A buffer at every port, so that repair sees port nets like any other; the
# scan enable is one of them and fans out to every scan flop
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_resize_electrical.txt
global_connect
check_supplies

estimate_parasitics -placement

set report [open $report_dir/6_resize_timing.txt w]
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report

save_stage 6_resize
