r06: first whole sign-off of the routed design
==============================================

The first GDS and whole sign-off, on commit 5696599 with the flow stages 10
to 13 from the working tree: clock tree with the lane chain BUFx2, BUFx2,
HB1xp67 (r04), global route with a hold margin of 10 ps, detailed route with
0 markers (r05), filler cells in every row, and the GDS merged by KLayout with
the memories as black boxes. ``signoff run signoff/pgen.toml -j 8`` took
12 minutes::

    PASS  slack        36 of 36 items passed, 187 s
    PASS  routing      6 of 6 items passed, 513 s
    PASS  drc          3 of 3 items passed, 687 s
            note: 31825 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 152 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pgen (not signed off): 27 passed; failed: mutants, record

Every check of the layout passed: placement, grid, macros, routing, DRC, LVS,
parasitics, slack and clocks in both modes at SS, TT and FF, electrical, IR
drop (1.69%) and power (49.7 mW). ``mutants`` (66.7% of the mutants killed)
belongs to the testbench. ``record`` failed because ``runs/signoff.csv`` did
not exist yet.

Two slacks were thin. The lane window at SS was 14.6 ps of setup and 3.4 ps of
hold, about 6 ps late (r04). At FF, hold on the write data of the tap SRAM had
0.1 ps, where the global-route repair had aimed at 10 ps::

         0.1428 ^ u_regs.tbl_gen_wdata[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         0.1559 v _063076_/Y (INVx6_ASAP7_75t_L)
         0.1768 v u_gen.u_taps.u_macro/wd_in[39] (fakeram7_128x64)
         0.0500    0.1767   library hold time
         0.0001   slack (MET)

Fix for r07: the lane chain ends in a third BUFx2 in place of HB1xp67, and the
hold margin of the global-route repair goes from 10 to 20 ps. A partial run
(``--only slack,electrical,clocks``, 6 minutes) on that layout read the lane
window at SS as 9.7 and 11.0 ps and the worst hold at FF as 13.9 ps, for 2,796
more cells and 204 um2 more area.

======================  ===========  ===========
sign-off figure         r06          r07
======================  ===========  ===========
worst setup             +14.6 ps     +9.7 ps
worst hold              +0.1 ps      +11.0 ps
worst hold at FF        +0.1 ps      +13.9 ps
clk_core latency, SS    191.9 ps     191.7 ps
clk_core skew           14.2 ps      14.4 ps
placed cells            63,954       66,750
cell area               9,417 um2    9,621 um2
utilization             59.5%        60.4%
======================  ===========  ===========
