# scan_en is left free in the flow, so that the shift paths get hold repair as well
unset_case_analysis [get_ports $scan_enable_port]

# with two corners in one session the clk_fwd latency mixes them, so the lane window is judged in sessions
# of one corner and kept out of repair here; its cells are fixed by hand
set_false_path -to [get_ports $lane_ports]
