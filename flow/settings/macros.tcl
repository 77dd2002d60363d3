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
