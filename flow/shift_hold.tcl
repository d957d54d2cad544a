# Shift mode hold repair

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 4_1_cts
estimate_parasitics -placement
read_tree_constraints shift

# Free the test controls again
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave the gated
# registers' chain links untimed here, while sign-off times them
unset_case_analysis [get_ports {scan_en scan_mode}]
report_corners 4_2_shift_before shift

# Repair hold on the chain links at both corners
repair_timing -hold -hold_margin 12 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners 4_2_shift shift
report_design_area
save_stage 4_cts
