r22: release 1.1 from a clean checkout
======================================

From a clean checkout of commit afa68f9 with an empty ``build/``,
``make signoff SIGNOFF_CORES=12`` rebuilt synthesis, every layout stage of
release 1.0, the lane window ECO, the GDS, the checked views and the routed
picture, ran ``signoff run signoff/pgen_eco.toml`` and the project's own
checks, and passed in 27 minutes::

    PASS  electrical   13 of 13 items passed, 208 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  frozen       8 of 8 items passed, 255 s
    PASS  drc          3 of 3 items passed, 849 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS scan shift: 8 chains of 1615 1616 1615 1616 1615 1616 106 87 flops shift 0011 0101 and a walking one in exactly their length
    PASS four state: 72 output bits known in 4000 samples over 2000 clk_core cycles after the resets
    PASS utilization: 59.7 % after the flow (lane_eco.def), 56.9 % at the scan-inserted netlist (8_scan_stitch.def), planned 56 %
    PASS vt share: SLVT 8.1 % of 66300 cells (at most 28 %; L 60946, SL 5354)
    PASS clock tree: clk_core skew 21.4 ps (at most 80; 47.8 ps from early to late), insertion 214.7 ps (at most 350) over 9701 sinks at SS
    PASS lane table: 29 lanes within 11.7 ps of clk_fwd (target +-12 ps, window +-35 ps), SS and FF
    PASS release 1.0: the flow rebuilds the routed DEF of release 1.0 byte for byte (a2b5239d8b84)

The ECO's routed DEF is byte for byte that of r20, and the routed DEF of
release 1.0 is that of r11 to r19. The figures equal those of r20 but one:
mutants were 28 of 30 (93.3%) here and 29 of 30 (96.7%) in r20, since
mutant 1 of the default draw survived again; it is proved equal to the RTL
(r16). Control mutants were 95% in both. The lane table in ``doc/`` is the one
this run wrote.

``signoff run signoff/pgen_eco.toml --release`` then ran in the working
tree at commit aeb02a5, whose routed DEF is the same byte for byte, on 8
cores beside the DRC draws of r21, and passed in 25 minutes::

    PASS  bench        17 of 17 items passed, 922 s
    PASS  gatesim      24 of 24 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants were 28 of 30 there too (survivors 1 and 20, both proved equal in
r16), control 95%.

Not run here: the DRC draws with other seeds (r21) and the read-back, which
ran on the same layout in r20.

Correction from run r23: mutant 1 was not caught in any run. Where the figure
was 29 of 30, sign-off had proved mutant 1 equivalent and drawn mutant 31 in
its place, which was caught; the design review gives the cause.
