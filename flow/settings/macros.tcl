set bank_pattern *u_voice*bank*
set code_pattern *u_gen*code*
set tap_pattern *u_gen*tap*
set fifo_pattern *u_fifo*
set allowed_orientations {R0 MY MX R180}

# keep-outs in um
set halo 2.0
set voice_channel 20.0
set code_channel 7.0
set fifo_inset 16.0
set narrow_channel 12.0

# release 3.0: the keep-outs of the compact outline, from the density of its regions at the outline trials
if {$flow_release eq "3.0"} {
    set voice_channel 12.0
    # below the voice channel, so that the voices may stand in it; the code channels keep their blockage
    set narrow_channel 10.0
    set fifo_inset 12.0
}
