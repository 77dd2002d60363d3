# core
set utilization 0.56
set aspect_ratio 1.2
set core_margin 2.16

# taps, closer than the 30 um rule of the kit
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
