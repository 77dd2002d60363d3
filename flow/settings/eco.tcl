# repair on the extracted wires of the routed design, in ps
set eco_setup_margin 5
set eco_hold_margin 8
