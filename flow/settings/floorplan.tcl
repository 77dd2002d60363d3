# core
set utilization 0.56
set aspect_ratio 1.2
set core_margin 2.16

# release 2.0 keeps the outline of releases 1.0 to 1.3, die 142.344 x 170.910 um: 2556 sites in 617 rows
# inside the margin, whatever area its synthesis has
if {$flow_release eq "2.0"} {
    set core_sites 2556
    set core_rows 617
}

# taps, closer than the 30 um rule of the kit
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
