r28: the functional metal-only fix of release 1.3
=================================================

``make marker-eco`` runs ``eco/marker_low.tcl`` on the routed database of
release 1.2 (``build/flow-1.2/13_final.odb``) and writes ``marker_eco.odb``,
``.def``, ``.v`` and ``.changes`` beside it. The fix adds ``CTRL.MARKER_LOW``
and ``ID.REVISION`` as ``eco/marker_low_rtl.patch`` describes them. A stage
takes about 10 s, so each attempt below was a whole run of the stage.

The nets that the fix reads were found by their truth tables over the
registers named in ``eco/marker_low_nets.txt``, on the 1.2 netlist::

    write_ctrl true: _030333_
    write_data true: _017674_
    access_we complement: _009535_ net4675
    port_reset complement: _020810_
    select_id complement: _000389_
    select_ctrl complement: _000390_ net10415

``register_write[CTRL]`` is the select of ``FWD_EN``'s D logic, and a net
equal to a read (neither a write nor a port reset) does not exist, so a NAND2
makes its complement.

Attempts
--------

=====  ==========================================  ==========================================
try    change                                      result
=====  ==========================================  ==========================================
1      wires of every changed net destroyed,       router clean, but 17 nets rerouted on M2
       signal layers M2 to M7                      to M7: every mask from V1 to M7 changes
2      signal layers M2 to M4, wires destroyed     the two nets that lost a pin
       only on nets that lost a pin                (``_036896_``, ``_055689_``) lose their
                                                   M5 to M7 shapes
3      no wire destroyed                           no shape on M5 and above changes; the
                                                   router cuts the branches to pins that left
4      spare check of the 1.3 layout, per kind     fails: cluster 16's only XOR2 and AO22 in
                                                   use leave a cell 43.6 um from a free one
5      a cluster's last free cell of a kind only   AO22 from cluster 26, 77 um away: setup
       where neighbours cover its reach            -64.3 ps at SS into ``core_rdata[1]``
6      CTRL read term from AOI21 and INVx2 of      setup +64.1 ps; the XOR of cluster 13 at
       cluster 16                                  the launch register, net split at the
                                                   driver: the old D net's M5 and M6 go and
                                                   60 um are routed anew
7      XOR net split at the end nearer the XOR     kept: the D net keeps its wires up to the
                                                   XOR, 2 um into the launch register are new
=====  ==========================================  ==========================================

Every cluster's single XOR2 and AO22 is the only one in reach of some cells
(trial 5 tried all twelve AO22 nearer than cluster 26 in turn), so a fix in
metal that uses one opens a gap in that kind's reach. The CTRL read term
therefore uses gates of which cluster 16 holds two of a kind. The XOR of
cluster 12, on the route between the forcing gate and the launch register,
was the last one in reach of a cell at (90.9, 81.1) um.

Result
------

::

    fix: spare_08_flop_1   SDFHx1_ASAP7_75t_L  22.3 um from its anchors, for MARKER_LOW register
    fix: spare_13_xor2_0   XOR2x1_ASAP7_75t_L  67.8 um from its anchors, for dac_marker polarity
    fix: scan chain 0, spare_08_flop_1 after u_regs.late_count\[17\]$_SDFF_PP0_ and before
         u_regs.late_count\[10\]$_SDFF_PP0_, links 5.0 um
    router violations: 0
    PASS metal-fix: no protected net changed, only metal and via masks changed; 26 nets with
         changed wiring (8 added, 0 removed, 18 reconnected) on V1 M2 V2 M3 V3 M4, 0 special nets,
         9 spare cells used (limit 14), masks changed: V1 M2 V2 M3 V3 M4, highest metal M4

Nine spares of clusters 08, 13 and 16 are in use. The 26 nets are the 8 new
ones and 18 whose pins changed; the router rerouted no other net. The clock
nets (537 on the trees), the launch registers' 64 nets, the 58 nets from them
to the ports and the four of the ``clk_fwd`` branch keep their wires.

=============================  ===============  ===============
figure                         release 1.2      release 1.3
=============================  ===============  ===============
setup at SS, flow estimate     +37.0 ps         +37.0 ps
hold at FF, flow estimate      +16.1 ps         +16.1 ps
worst slack through the fix    none             +64.1 ps SS setup, +41.8 ps FF hold
lanes to clk_fwd at SS         -11.3..+11.1     -11.3..+11.1 (0.1 ps moves)
clk_core skew, insertion       21.1, 227.7 ps   21.1, 227.7 ps
spare cells free, reach        722, 22.0 um     713, 22.0 um per kind
scan chain 0                   1,615 flops      1,616 flops, one inversion more
masks changed                  none             V1, M2, V2, M3, V3, M4
=============================  ===============  ===============

The own checks with ``RELEASE=1.3`` all passed on this layout (scan shift,
four-state, utilization, SLVT share, clock tree, lane table, spares,
metal-fix, and releases 1.0 to 1.2 rebuilt byte for byte).
