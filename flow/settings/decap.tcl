# decap cells, largest first; plain fill takes the gaps that are left in the final stage
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# regions in order of need, each as the cells that mark it: the top of the clk_core tree (the tree builder names
# its buffers by level, and levels 0 to 3 hold the root and its first eight branches), the output launch (its
# registers, with the port buffers of the lanes and clk_fwd found from the ports) and the voices with the
# summation (their registers)
set decap_regions {
    clock_top {^clkbuf_[0-3]_.*clk_core$}
    launch    {^u_out\.}
    voices    {^g_voice|^u_sum\.}
}

# a bin of the region map, in um; a bin joins a region when it holds that many of the region's cells, and the
# region then takes its neighbouring bins too
set decap_bin 5.0
set decap_bin_cells 2

# share of the free row area under decap: every region gap is filled, then the gaps in the bins with the most
# logic cells until this share is reached. Decap draws only on M1, below the routing layers, so the global route
# is the same at any share (no overflow at 40 %, run r23); a decap cell leaks about 1/150 of an INVx1, so every
# gap that a DECAPx1 fits takes decap.
set decap_share 1.0
# release 2.0 keeps half of the free row area out of decap, in the bins with the least logic, for the hold buffers
# and resized cells of the ECO on the routed layout; decap still takes every region gap; release 3.0 does the same
if {$flow_release in {2.0 3.0}} {
    set decap_share 0.5
}
