r12: make signoff from a clean clone at the freeze
==================================================

``make signoff`` in a fresh clone of commit 1a0baf2, with ``build/`` in an
empty folder, rebuilt synthesis, every layout stage, the GDS, the views and the
routed picture, then ran the whole sign-off and the project's own checks. It
took 25 min 34 s, and the routed DEF is byte for byte that of r11::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pgen: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS scan shift: 8 chains of 1615 1616 1615 1616 1615 1616 106 87 flops
    PASS four state: 72 output bits known in 4000 samples over 2000 clk_core cycles after the resets
    PASS utilization: 59.7 % after the flow (13_final.def), 56.9 % at the scan-inserted netlist
    PASS vt share: SLVT 8.0 % of 66301 cells (at most 28 %; L 61008, SL 5293)
    PASS clock tree: clk_core skew 21.4 ps (at most 80), insertion 214.7 ps (at most 350) over 9701 sinks at SS
    PASS lane table: 29 lanes within 17.4 ps of clk_fwd (window +-35 ps), SS and FF

The testbench here includes the clk_fwd edge assertion added after r11. The
lock check was not applicable in the clone, which holds no locked limits to
compare; it passed in the working checkout in r11.
