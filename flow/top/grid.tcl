source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# rails and the lower straps are the kit's own, M7 to M9 carry the strip
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $m8_pitch -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $m9_pitch -offset 10.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# tiles
define_pdn_grid -macro -name tiles -cells {mlsd_tile} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

# memories
# M5 and M6 straps over each memory pick up its M4 supply pins and carry them to M7
define_pdn_grid -macro -name memories -cells {fakeram.*} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid def
