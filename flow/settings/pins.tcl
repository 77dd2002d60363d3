set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_corner_keepout 5.0

# east edge, north to south: the pin order for the DAC PHY, clk_fwd in the middle of the group,
# at a pitch of 24 M4 tracks
set lane_order {}
for {set bit 13} {$bit >= 0} {incr bit -1} { lappend lane_order "dac_i\[$bit\]" }
lappend lane_order clk_fwd dac_marker
for {set bit 0} {$bit <= 13} {incr bit} { lappend lane_order "dac_q\[$bit\]" }
set lane_pitch 1.152

# north edge, west half
set register_port_pins {clk_cfg rst_cfg_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}

# north edge, middle
set core_control_pins {clk_core rst_core_n start}

# west edge, middle
set stream_pins {clk_seq rst_seq_n seq_valid seq_data[*] seq_ready}
set stream_span 60.0

# south edge
set test_pins {scan_en scan_in[*] scan_out[*]}
