source /opt/signoff/sdc.tcl

set core_mean [at_mean_arrival clk_core]
set seq_mean [at_mean_arrival clk_seq]
set cfg_mean [at_mean_arrival clk_cfg]

# start trigger
set_input_delay {*}$core_mean -max 3000 [get_ports start]
set_input_delay {*}$core_mean -min 0 [get_ports start]

# scenario stream
set_input_delay {*}$seq_mean -max 3000 [get_ports {seq_valid seq_data[*]}]
set_input_delay {*}$seq_mean -min 0 [get_ports {seq_valid seq_data[*]}]
set_output_delay {*}$seq_mean -max 3000 [get_ports seq_ready]
set_output_delay {*}$seq_mean -min 0 [get_ports seq_ready]

# register port
set_input_delay {*}$cfg_mean -max 3000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_mean -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_mean -max 3000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_mean -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# lanes and marker
set_output_delay {*}$core_mean -max 3000 [get_ports {dac_i[*] dac_q[*] dac_marker}]
set_output_delay {*}$core_mean -min 0 [get_ports {dac_i[*] dac_q[*] dac_marker}]

# scan chains 0 to 5 on clk_core
set_input_delay {*}$core_mean -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_mean -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_mean -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_mean -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# scan chain 6 on clk_seq
set_input_delay {*}$seq_mean -max 3000 [get_ports {scan_in[6]}]
set_input_delay {*}$seq_mean -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$seq_mean -max 3000 [get_ports {scan_out[6]}]
set_output_delay {*}$seq_mean -min 0 [get_ports {scan_out[6]}]

# scan chain 7 on clk_cfg
set_input_delay {*}$cfg_mean -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_mean -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_mean -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_mean -min 0 [get_ports {scan_out[7]}]
