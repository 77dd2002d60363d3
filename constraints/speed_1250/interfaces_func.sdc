# the 1.25 GHz speed grade (release 2.0): the scan ports of the clk_core chains take 30 % of 0.8 ns; the rest as at 1.125 GHz
source /opt/signoff/sdc.tcl

# start trigger
set core_mean [at_mean_arrival clk_core]
set_input_delay {*}$core_mean -max 400 [get_ports start]
set_input_delay {*}$core_mean -min 0 [get_ports start]

# scenario stream
set seq_mean [at_mean_arrival clk_seq]
set_input_delay {*}$seq_mean -max 550 [get_ports {seq_valid seq_data[*]}]
set_input_delay {*}$seq_mean -min 0 [get_ports {seq_valid seq_data[*]}]
set_output_delay {*}$seq_mean -max 600 [get_ports seq_ready]
set_output_delay {*}$seq_mean -min 0 [get_ports seq_ready]

# register port
set cfg_mean [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_mean -max 2000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_mean -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_mean -max 2500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_mean -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# lanes and marker
set lanes [get_ports {dac_i[*] dac_q[*] dac_marker}]
set_output_delay -clock clk_fwd -max -35 $lanes
set_output_delay -clock clk_fwd -min 35 $lanes
# lanes are captured by the PHY on the clk_fwd edge that launched them, so setup is checked on the same edge
set_multicycle_path -setup -to $lanes 0
# with setup moved to the launching edge, hold is moved back onto that same edge to form the 35 ps window
set_multicycle_path -hold -to $lanes -1

# raw resets
# the resets are asynchronous and bounded in the crossings; a zero delay only ties each one to its own domain
set_input_delay {*}$core_mean -max 0 [get_ports rst_core_n]
set_input_delay {*}$core_mean -min 0 [get_ports rst_core_n]
set_input_delay {*}$seq_mean -max 0 [get_ports rst_seq_n]
set_input_delay {*}$seq_mean -min 0 [get_ports rst_seq_n]
set_input_delay {*}$cfg_mean -max 0 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_mean -min 0 [get_ports rst_cfg_n]

# scan chains 0 to 5 on clk_core, 30 % of the period as in shift
set_input_delay {*}$core_mean -max 240 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_mean -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_mean -max 240 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_mean -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# scan chain 6 on clk_seq
set_input_delay {*}$seq_mean -max 375 [get_ports {scan_in[6]}]
set_input_delay {*}$seq_mean -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$seq_mean -max 375 [get_ports {scan_out[6]}]
set_output_delay {*}$seq_mean -min 0 [get_ports {scan_out[6]}]

# scan chain 7 on clk_cfg
set_input_delay {*}$cfg_mean -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_mean -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_mean -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_mean -min 0 [get_ports {scan_out[7]}]
