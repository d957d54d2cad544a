# Routed timing in another mode

source [file join [file dirname [info script]] back_end.tcl]
source [file join [file dirname [info script]] final_timing.tcl]
load_back_end_stage 6_final
report_final_timing $::env(ACA_MODE)

# Time the chain links behind the clock gates too
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1
if {$::env(ACA_MODE) eq "shift"} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  report_corners 6_final shift_free
}
