# Lane trim ECO of release 2.0: port buffers of lanes that the lane table puts outside the release's +-12 ps,
# each with a master of the same outline, so that no cell moves. dac_q[0] read -12.4 ps early and +7.5 ps late
# at SS on the routed layout (run r32, attempt 5): the tree stage's legalizer put its port buffer 0.43 um east of
# the place that the flow gives it, because the row west of its launch register was taken. BUFx4f in LVT, the
# drive of the clk_fwd port buffer in the Vt of the other lane cells, is slower at SS by about the lane's offset
# (run r35).
set trim_port_buffers {dac_q[0] BUFx4f_ASAP7_75t_L}

# detailed route of the changed nets
set eco_route_seed 0

# Release 3.0: with the clk_fwd branch that its flow chooses, the lanes read -10.2 to +12.2 ps at SS; the lanes at
# the south end of the group, furthest from the middle of the leaf branch, come late by up to 0.2 ps over the bound
# (dac_q[9], dac_q[11] to dac_q[13]), while dac_marker and dac_q[0] by the clk_fwd cells sit 1.9 ps earlier than the
# rest (run r40). BUFx4f in SLVT, in the outline of the lanes' BUFx5, is about 2.5 ps faster rising and 3.7 ps
# falling at the port load, which brings those four lanes inside the bound on both sides.
if {$flow_release eq "3.0"} {
    set trim_port_buffers {
        dac_q[9]  BUFx4f_ASAP7_75t_SL
        dac_q[11] BUFx4f_ASAP7_75t_SL
        dac_q[12] BUFx4f_ASAP7_75t_SL
        dac_q[13] BUFx4f_ASAP7_75t_SL
    }
}
