# Top power grid

source [file join [file dirname [info script]] .. common.tcl]
load_stage 2_1_floorplan

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid on M5 to M9, with the M9 straps as the supply pins
# The top's rows step up to M6 as the partitions' rows do, so that no stacked via runs from M2 past M5
# (the M2-to-M7 stacks of run top-route-2 slowed detailed routing). M8 runs at the partitions' M6 pitch
# and M7 at half of it, so that every M6 pin strap of a partition meets a VDD and a VSS strap every 2.7 um.
# Sign-off draws a partition's current at the centre of each pin strap, and at 5.4 um the M6 between that
# node and the nearest M7 strap held most of a 2.30% drop (top-route-4).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts, because pdngen's default array breaks the V6 spacing rule (run top-route-2)
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Space the M8 to M9 cuts, because pdngen's default array breaks the via rules there
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 straps from the M7 straps
# Space the M6 to M7 cuts, because pdngen's default array breaks the V6 spacing rule
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {aca_tile aca_frontend} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check that every supply net is in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_2_pdn
