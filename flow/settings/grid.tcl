# rails
set rail_width 0.018

# straps: layer, width, pitch and offset in um
set core_straps {
    M5 0.12  5.4  0.3
    M6 0.288 5.4  0.513
    M7 0.544 10.8 1.0
    M8 1.6   21.6 2.0
    M9 1.6   21.6 2.0
}

# memories
set memory_grid_halo 0

# via cut pitches that keep the deck's via spacing above M6
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
