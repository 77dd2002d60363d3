set previous_stage 6_scan_swap
source flow/open.tcl
source flow/settings/place.tcl

# before the tree clk_fwd would reach its pin at the ideal edge, so it gets the latency of its gate
# and port buffer, and the lanes are timed by their mismatch to it alone
set_clock_latency $forward_clock_latency [get_clocks clk_fwd]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_placement -timing_driven -routability_driven -density $place_density

write_db $flow_dir/7_global_place.odb
write_def $flow_dir/7_global_place.def
