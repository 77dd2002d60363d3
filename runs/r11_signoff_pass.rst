r11: whole sign-off passes
==========================

The layout of r09 (no flow input has changed since commit c5fc3dc) with the
testbench of r10, signed off whole with ``--record`` at commit ba7777e. The run
took 11 minutes on 12 cores, and ``make own-checks`` 6 minutes after it::

    PASS  slack        36 of 36 items passed, 190 s
    PASS  drc          3 of 3 items passed, 552 s
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
            note: 31514 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 649 s
    PASS  ir           2 of 2 items passed, 649 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS scan shift: 8 chains of 1615 1616 1615 1616 1615 1616 106 87 flops
    PASS four state: 72 output bits known in 4000 samples over 2000 clk_core cycles after the resets
    PASS utilization: 59.7 % after the flow (13_final.def), 56.9 % at the scan-inserted netlist
    PASS vt share: SLVT 8.0 % of 66301 cells (at most 28 %; L 61008, SL 5293)
    PASS clock tree: clk_core skew 21.4 ps (at most 80), insertion 214.7 ps (at most 350) over 9701 sinks at SS
    PASS lane table: 29 lanes within 17.4 ps of clk_fwd (window +-35 ps), SS and FF

=====================================  ==========  ==========  ==========
worst slack, mode func                 SS          TT          FF
=====================================  ==========  ==========  ==========
setup, register to register            +27.7 ps    +262.2 ps   +365.8 ps
setup, lanes                           +9.6 ps     +15.9 ps    +19.1 ps
hold, register to register             +34.6 ps    +22.3 ps    +15.3 ps
hold, lanes                            +11.1 ps    +14.4 ps    +16.4 ps
=====================================  ==========  ==========  ==========

The worst register path at SS is still a voice's template read data into its
interpolation slope (``g_voice[3].u_voice.read_data[0]`` to ``slope_i[17]``);
it was +46.8 ps in r07, whose chains were stitched in another order, so the
placement around the voices differs. Shift mode has at least 714 ps of setup
and 15.3 ps of hold. Port registers' clock skew is at most 5.0 ps against the
44 ps allowed on clk_core. Static IR drop is 1.70% on VDD and 1.12% on VSS,
and power 49.9 mW at TT on the ``workload`` run. Both are estimates, since the
memories' power is the figure stated for them and their timing views are
typical only. Coverage is 98.4% of lines and 97.4% of branches, and 26 of 30
mutants (86.7%) and 95% of the control mutants are caught.

Not run here: the ECO stage, which sign-off does not need. After this run the
testbench gained the assertion that lanes change only after a rising edge of
clk_fwd; ``bench`` and ``gatesim`` passed again with it (and every run failed
with the assertion deliberately taken on the falling edge).

RTL freeze
----------

With this run the RTL is frozen at its state of commit 4d623bc, which no later
commit has changed. The outline that 56% utilization gives at the
scan-inserted netlist stays fixed from here: die 142.344 x 170.910 um
(24,328 um2), core 138.024 x 166.590 um (22,993 um2).
