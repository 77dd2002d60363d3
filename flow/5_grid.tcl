set previous_stage 4_taps
source flow/open.tcl
source flow/settings/grid.tcl

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# rails and straps up to the block pins on M8 and M9
define_pdn_grid -name core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset} $core_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# memories: the M5 straps of the core run over each macro and drop onto its M4 supply pins
define_pdn_grid -name memories -macro -default -orient {R0 MY MX R180} -halo $memory_grid_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_supplies
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $flow_dir/5_grid.odb
write_def $flow_dir/5_grid.def
