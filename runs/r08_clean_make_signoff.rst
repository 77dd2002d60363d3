r08: make signoff from a clean copy
===================================

``make signoff`` in a copy of the working tree without ``build/`` (commit
5696599 with the flow stages 10 to 14, the views and the GDS merge from the
working tree) rebuilt synthesis, all layout stages, the GDS, the views and the
routed picture, then ran the whole sign-off and the project's own checks. It
took 20 min 45 s on 8 threads, and the routed DEF came out byte for byte the
same as that of r07.

==================  ========  ==================  ========
step                wall      step                wall
==================  ========  ==================  ========
synthesis           3 s       10_cts              11 s
1 to 8, to stitch   9 s       11_global_route     8 s
9_detail_place      5 s       12_detail_route     9 s
GDS merge           22 s      13_final            5 s
views, 3 corners    13 s      sign-off            15 min
own checks          5.5 min
==================  ========  ==================  ========

Sign-off gave the figures of r07 and now also compared them with
``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL pgen (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks::

    PASS scan shift: 8 chains of 1615 1616 1615 1616 1615 1616 106 87 flops shift 0011 0101 and a walking one in exactly their length
    FAIL four state: 6 of 72 output bits unknown after reset: scan_out[1] ... scan_out[7] ... seq_ready
    PASS utilization: 59.9 % after the flow (13_final.def), 56.9 % at the scan-inserted netlist (8_scan_stitch.def), planned 56 %
    PASS vt share: SLVT 7.0 % of 66750 cells (at most 28 %; L 62098, SL 4652)
    PASS clock tree: clk_core skew 20.7 ps (at most 80; 48.6 ps from early to late), insertion 214.6 ps (at most 350) over 9701 sinks at SS
    PASS lane table: 29 lanes within 17.6 ps of clk_fwd (window +-35 ps), SS and FF

Open. ``mutants`` is the testbench's. The four-state check finds five
``scan_out`` bits and ``seq_ready`` unknown after the three resets. Chains 1
to 4 and 7 end on registers without a reset (``scan_chains.txt``), which
accounts for the ``scan_out`` bits; the cause for ``seq_ready`` was not looked
into. Both belong to the scan stitching, the RTL or the check, not to the
routed layout.
