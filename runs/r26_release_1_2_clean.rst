r26: release 1.2 from a clean checkout
======================================

From a clean clone of commit 00cbe0f with an empty ``build/``, ``make signoff
SIGNOFF_CORES=8`` rebuilt synthesis, the layouts of releases 1.0 and 1.1 and
the new one of release 1.2, the GDS, the checked views and the routed
picture, ran ``signoff run signoff/pgen_spares.toml`` and the project's own
checks, and passed in 31 minutes::

    PASS  frozen       4 of 4 items passed, 146 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  slack        36 of 36 items passed, 179 s
    PASS  rtl          7 of 7 items passed, 782 s
    PASS  drc          3 of 3 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1221 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pgen_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS scan shift: 8 chains of 1615 1616 1615 1616 1615 1616 106 87 flops shift 0011 0101 and a walking one in exactly their length
    PASS four state: 72 output bits known in 4000 samples over 2000 clk_core cycles after the resets
    PASS utilization: 60.1 % after the flow (13_final.def), 90.7 % with its decap, 56.9 % at the scan-inserted netlist (8_scan_stitch.def), planned 56 %
    PASS vt share: SLVT 5.2 % of 66753 cells (at most 28 %; L 63293, SL 3460)
    PASS clock tree: clk_core skew 21.1 ps (at most 80; 48.4 ps from early to late), insertion 227.7 ps (at most 350) over 9773 sinks at SS
    PASS lane table: 29 lanes within 11.3 ps of clk_fwd (target +-12 ps, window +-35 ps), SS and FF
    PASS spares: 38 clusters, 722 spare cells (1.08 % of standard cells), widest 7.5 um (limit 12), farthest cell 22.0 um (limit 25), edge groups within 8.9 um (limit 15)
    PASS release 1.0: make rebuilds the routed DEF of release 1.0 byte for byte (a2b5239d8b84)
    PASS release 1.1: make rebuilds the routed DEF of release 1.1 byte for byte (1f13167c9139)

The routed DEF of release 1.2 is byte for byte that of run r23 (md5
43926a57), so every figure of r23 stands, and the record check found them
all again. ``signoff run signoff/pgen_spares.toml --release -j 8`` then ran in
the same clone and passed in 20 minutes::

    PASS  bench        17 of 17 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1167 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pgen_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants were 28 of 30 in both runs (survivors 1 and 20), control 19 of 20.
Not run here: the read-back and the metal-only trial, which ran on the same
layout in runs r23 and r24, and the DRC draws with other seeds (run r25).
