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

# staggered grid over the standard cells: a point every pitch in um on alternate sites, so that no cell is more
# than one pitch (Manhattan) from a point; the cluster then stands at the cell nearest its point. The 3 um below the
# 25 um target leave room for legalization and for clusters pulled off a macro.
set spare_pitch 22.0

# a cluster is laid out in rows of this width in um
set spare_cluster_width 3.0

# edge clusters: name, ports, clock of its flops, and where it stands. The output launch cluster stands this far
# inside the core from the lanes' pins, since the tree stage moves the launch registers to the edge; the other two
# stand at the register of their logic nearest to their pins.
set spare_edges {
    east  {dac_*} clk_core pins
    north {cfg_*} clk_cfg  {^u_cfg\.}
    west  {seq_*} clk_seq  {^u_fifo\.u_write\.}
}
set spare_edge_inset 8.0
