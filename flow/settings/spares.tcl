# cluster cells: instance kind, master and count. LVT like most of the logic, since a metal-only ECO can't change
# a cell's threshold voltage, and drives of x1 to x4 that suit a local fix.
set spare_cells {
    inv   INVx2_ASAP7_75t_L   2
    inv   INVx4_ASAP7_75t_L   1
    buf   BUFx2_ASAP7_75t_L   1
    buf   BUFx4f_ASAP7_75t_L  1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
    ao22  AO22x1_ASAP7_75t_L  1
    flop  SDFHx1_ASAP7_75t_L  2
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# inputs of the and-type gates go high and all others low, which parts the ties' fanout
set spare_high_kinds {nand2 aoi21 aoi22 ao22}

# staggered grid over the rows: a point every pitch in um on alternate sites, so that no place is more than one
# pitch (Manhattan) from a point; the cluster stands in the rows nearest its point. The 2 um below the 25 um
# target leave room for the sampling and for legalization.
set spare_pitch 23.0

# the rows are sampled every this many um along every fourth row; a grid point needs this many samples nearest to
# it for a cluster, and any sample further than the reach in um from every cluster gets one of its own
set spare_sample 1.0
set spare_point_samples 100
set spare_reach 24.0

# a cluster is laid out in rows of this width in um
set spare_cluster_width 3.0

# edge clusters: name, ports and the clock of its flops; each stands this far inside the core from its pins
set spare_edges {
    east  {dac_*} clk_core
    north {cfg_*} clk_cfg
    west  {seq_*} clk_seq
}
set spare_edge_inset 8.0
