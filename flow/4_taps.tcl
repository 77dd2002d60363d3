set previous_stage 3_pins
source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/macros.tcl

# rows are cut back by the macro halo, so the halo is a keep-out for cells as well
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $halo -halo_width_y $halo

write_db $flow_dir/4_taps.odb
write_def $flow_dir/4_taps.def
