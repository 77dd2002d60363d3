r05: first route and the register file's pin edge
==================================================

The first pass through global and detailed routing (``flow/11_global_route.tcl``
and ``flow/12_detail_route.tcl``). Global routing on M2 to M7, with 0.45 of
the capacity held back on M2, 0.30 on M3, 0.25 on M4, 0.20 on M5 and 0.15 on
M6 and M7, ended with no overflow::

    M4              513375        160231           31.21%             0 /  0 /  0
    Total          2938372        748821           25.48%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (22.8, 75.2) (25.1, 77.5) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing did not close. All 319 markers lay within 0.1 um of the west
edge of the scenario FIFO's register file (x = 18.14 um)::

    [WARNING DRT-9910] 319 violations are left after 4 rounds; this layout does not close.

=============================  =====  ====================================
marker                         count  between
=============================  =====  ====================================
Metal Spacing, M4              171    pin wires and the macro's VDD, VSS
Short, M4                      78     pin wires and the macro's VDD, VSS
Lef58EolKeepOut, M4 and M5     64     neighbouring pin wires
other, M5 and V5               6      neighbouring pin wires
=============================  =====  ====================================

Cause. The fakeregfile_128x64 has 0.024 um pins at a 0.144 um pitch on its
edge, and M4 supply shapes that begin 0.048 um inside it. Unlike the fakeram
views, its M4 obstruction stops 0.1 um short of the edge, and the router ran
pin wires into that strip and onto the supply shapes (a wire of
``rdata_out[0]`` ran from x 0.048 to 0.073 um inside the macro, into VSS).

Fix. Before global routing the strip behind the pins is closed on M4
(0.024 to 0.1 um from the edge). That alone gave 892 markers, because the
router then reached the pins by stacked vias on the one M5 track above the
edge (cut shorts on V5). M5 was therefore also kept off a band of 0.3 um on
either side of the edge, so that every pin is entered on M4 from outside.

=======================  ==========  =================  ==============
run                      M4 strip    M5 band, 0.3 um    markers left
=======================  ==========  =================  ==============
first route              open        none               319
strip closed             closed      none               892
strip and band           closed      closed             0
=======================  ==========  =================  ==============

A band of 0.6 um also gave 0.

The stage report of this first route read +77.7 ps of setup at SS and a hold
miss of 20.7 ps at FF, with 147 ps of clock insertion. Those figures were
timed without wires: ``extract_parasitics`` hands its result to the timer only
with ``-for_timing``, which the stages have used since. With it, the routed
design of r07 reads 13.8 ps of hold at FF, where sign-off reads 13.9 ps.
