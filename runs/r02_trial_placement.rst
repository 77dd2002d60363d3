r02: trial placement at the real clock
======================================

The flow through detailed placement (floorplan from 56% utilization, macros,
pins, taps, grid, scan swap, global placement, scan stitching, detailed
placement) on commit 4d623bc, in one make call of 22 s.

===========================  ===========================
figure                       value
===========================  ===========================
die                          142.3 x 170.9 um
core                         138.0 x 166.6 um, 22,993 um2
placed cells                 59,468 (8,983 um2)
utilization after placement  57.7%
SLVT share                   7.9%
global route estimate        3 overflowing tracks after
                             the extra iterations
===========================  ===========================

Worst slack at SS with 5% OCV and uncertainty, scan flops and clock gates in,
clocks ideal:

=========  ==========  ==============================================
clock      slack ps    worst path
=========  ==========  ==============================================
clk_core   +34.3       voice 0 interpolation result to gain product,
                       19 gates
clk_fwd    +15.1       launch register to ``dac_i[11]``, 2 gates
clk_seq    +427.4
clk_cfg    +749.0
=========  ==========  ==============================================

The placement meets the trial target (clk_core WNS no worse than -0.044 ns)
with clocks still ideal. The worst clk_core paths are the voices' 12 x 12
gain products and interpolation slopes, the queue's remaining-time compare
and the engines' parameter rule check, each one stage of its own.

Before this run each lane left its launch register through an inverter and a
buffer, because the scan flop has only an inverted output and synthesis keeps
register polarity (a placement of the RTL before commit 4d623bc gave clk_fwd
+6.3 ps with 3 gates per lane). The launch registers now hold the complement,
so each pin is driven by its flop through the port buffer alone.

Unchecked here: clock tree, hold, routing and parasitics.
