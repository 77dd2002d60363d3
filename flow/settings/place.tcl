# global placement
set place_density 0.68
# release 3.0: a smaller core with the same cells
if {$flow_release eq "3.0"} {
    set place_density 0.82
}
set routing_adjustment 0.25

# repair
set setup_margin 0
set input_buffer BUFx2_ASAP7_75t_L
set output_buffer BUFx4f_ASAP7_75t_L

# clk_fwd before the tree: ICGx1 (about 20 ps at SS, run r04), three BUFx2 and one port buffer, in ps
set forward_clock_latency 105

# reports
set report_paths 20
