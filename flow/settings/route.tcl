# global route: capacity held back per layer; M2 carries most of the pin access under the cells,
# and the upper layers had room to spare in the congestion map of the placement
set layer_adjustments {
    M2 0.45
    M3 0.30
    M4 0.25
    M5 0.20
    M6 0.15
    M7 0.15
}

# repair on the global routes, in ps; the hold margin is twice what the estimate needs, because sign-off read
# 0.1 ps at FF on SRAM write data that had 10 ps here
set route_setup_margin 5
set route_hold_margin 20

# slew and capacitance margin of the repair after hold repair, in percent of the limits (release 1.2)
set route_slew_margin 10

# detailed route
set route_seed 0

# the register file's pins sit 0.144 um apart at its edge, beside its own supply shapes. Its M4 obstruction
# stops 0.1 um short of that edge, and the router then runs wires into its supply shapes; closed, the pins were
# reached by stacked vias that shorted on M5. The strip behind the 0.024 um pins is closed, and M5 is kept off a
# band along the edge, so that every pin is entered on M4 from outside.
set open_edge_masters {fakeregfile_128x64}
set open_edge_layer M4
set open_edge_pin_depth 0.024
set open_edge_width 0.1
set edge_via_layer M5
set edge_via_band 0.3
