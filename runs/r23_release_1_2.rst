r23: release 1.2, spare clusters and decap
==========================================

Release 1.2 is a new layout of the synthesized netlist of releases 1.0 and
1.1, in its own flow folder (``build/flow-1.2``), on the same outline, pins
and floorplan. Stages 1 to 8 are those of release 1.0 and give the same
stitched global placement byte for byte. Two stages are new: ``8_1_spares``
after the stitched global placement and ``11_1_decap`` after the repair on
the global routes. The tree stage places the lane cells of release 1.1, and
the global route stage repairs slew once more after hold repair. With the
flow scripts changed, ``RELEASE=1.0`` and ``RELEASE=1.1`` still rebuild their
routed DEFs byte for byte (a2b5239d and 1f13167c), which the own checks
``release 1.0`` and ``release 1.1`` now prove in every ``make signoff``. The
whole flow takes about two minutes on 8 threads.

Lane cells folded into the flow
-------------------------------

The cell choices of the 1.1 ECO were folded into the flow rather than applied
by ``eco/lane_window.tcl`` to the new routed database. The tree stage already
places the lane cells by settings, and the ECO's own placement step, which
pushes neighbours aside and takes out and puts back the fill of the lane rows,
would have had to handle the decap as well. Folded in, the cells are placed,
repaired and routed once. With the 1.1 cells the new layout put the lanes
late, at -9.6 to +12.5 ps at SS. Swapping cells of the clk_fwd branch in a
timing session on that layout's parasitics gave:

==========================================  ==================  =================
clk_fwd branch                              SS, ps              FF, ps
==========================================  ==================  =================
1.1 cells (two BUFx2 SLVT, BUFx5 SLVT)      -9.6 to +12.5       -5.6 to +9.6
first BUFx2 LVT                             -12.7 to +9.8       -6.6 to +8.8
port buffer BUFx4f SLVT                     -8.1 to +14.0
second BUFx2 LVT, port buffer BUFx4f SLVT   -11.4 to +11.2      -5.2 to +10.1
first BUFx2 LVT, second BUFx3 SLVT          -11.6 to +10.7      -6.1 to +9.2
==========================================  ==================  =================

The fourth line went into the flow settings. Routed anew, the lanes read
-11.3 to +11.1 ps at SS and -5.1 to +9.9 ps at FF, which leaves 0.7 ps to the
12 ps target at SS.

Spare clusters
--------------

The first placement put a cluster in every bin of a square grid that held a
cell: 53 clusters and 1.7% of the cells. A staggered grid of 22 um, whose
Manhattan circles tile the plane, needed 31. Measured on the routed layout
by the new own check, 19 cells then lay more than 25 um from a cluster, up to
44.1 um: port buffers of ``scan_in``, hold buffers between the south-west
SRAMs and buffers east of the north-west template bank, all put in after the
spare stage where global placement had left no cell. The stage now samples
the rows themselves rather than the cells, and any place in the rows that no
grid cluster reaches within 24 um gets a cluster of its own, at the place
that brings the most of such rows within reach. With a grid of 23 um that
gives 38 clusters: 28 on the grid, 7 in channels and along edges, and 3 at the
edges. The edge clusters first stood at the register of their logic nearest
to their pins, and the register port's was then 29.5 um from its pins; all
three now stand 8 um inside the core from their pins. The check fails on the routed
DEF with one cluster taken out (``tests/cases/spare_cluster_removed.py``,
which takes the cluster whose loss leaves the widest gap)::

    spare_cluster_removed: cluster 16 (19 cells) taken out, leaving a gap of about 44.0 um
    FAIL spares: 1 fault, first: _084809_ (NAND2x1_ASAP7_75t_L, centre 82.13 105.97 um) is 43.6 um from the nearest cluster, one of 3685 standard cells beyond 25 um; ...

Decap
-----

The first layout filled 40% of the free row area with decap, region gaps
first. The stage 12 global route showed no overflow and the detailed router
no violation, as expected of cells that draw only on M1, and the drc draw of
the first sign-off found only stock rule classes. The circuit simulator read
a decap cell's leakage at about 1/150 of an INVx1 (``make decap-cells``), so
the share went to every gap that a DECAPx1 fits, 90.8% of the free row area.
The route again had no overflow and no violation.

Sign-off
--------

The first whole run, on the layout with 40% decap and the 1.1 lane cells,
failed three checks::

    FAIL  frozen       4 of 5 items passed, 202 s
            fail logic: 3452 changes: g_engine[0].u_engine.offer_rank[10] (its logic differs from remap4843.Y on), ...
    FAIL  electrical   11 of 13 items passed, 214 s
            fail slew/func/SS: 2 pins over; worst hold8822/Y 0.3375 ns (at most 0.32), hold8823/Y 0.3373 ns (at most 0.32)
    ERROR record       0 of 1 items passed, 0 s

The two slew misses were BUFx2 hold buffers that drive SRAM write data shared
by four macros; a repair of slew and capacitance with a 10% margin after hold
repair mends them. The record needed a first ``--record`` run. The frozen
``logic`` item compares the new layout's gates with those of release 1.1,
where timing repair restructured the logic otherwise (678 remap cells in the
final 1.2 layout, 216 in release 1.1). To see how the check reads the spares, it ran once against the
1.2 layout with every spare cell and tie net taken out of its DEF: it read
the 646 tied spare gates as no change and reported the 76 spare flops as
added registers. Logic is therefore not kept against release 1.1, and the
configuration ``pgen_spares`` keeps ports, pins, pin order and outline; the
equiv check proves the function.

The second whole run, ``signoff run signoff/pgen_spares.toml -j 12 --record``
at commit 5ccb920, passed in 17 minutes::

    PASS  frozen       4 of 4 items passed, 198 s
    PASS  electrical   13 of 13 items passed, 204 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  drc          3 of 3 items passed, 873 s
    PASS  ir           2 of 2 items passed, 965 s
    PASS  rtl          7 of 7 items passed, 1044 s
    SIGNOFF PASS pgen_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the own checks, read-back and ``make decap-cells`` passed on the same
layout::

    PASS utilization: 60.1 % after the flow (13_final.def), 90.7 % with its decap, 56.9 % at the scan-inserted netlist (8_scan_stitch.def), planned 56 %
    PASS vt share: SLVT 5.2 % of 66753 cells (at most 28 %; L 63293, SL 3460)
    PASS clock tree: clk_core skew 21.1 ps (at most 80; 48.4 ps from early to late), insertion 227.7 ps (at most 350) over 9773 sinks at SS
    PASS lane table: 29 lanes within 11.3 ps of clk_fwd (target +-12 ps, window +-35 ps), SS and FF
    PASS spares: 38 clusters, 722 spare cells (1.08 % of standard cells), widest 7.5 um (limit 12), farthest cell 22.0 um (limit 25)
    PASS read-back SS: views within 0.5 ps of flat timing once the reference arrival and common-path credit are counted
    total of 38128 cells in build/decap/counts.txt: leakage 0.456 uW, capacitance 111.071 pF

=================================  =====================  =====================
figure                             release 1.1 (r22)      release 1.2
=================================  =====================  =====================
setup at SS, register to register  +27.7 ps               +41.8 ps
lanes to clk_fwd at SS             -11.7 to +11.4 ps      -11.3 to +11.1 ps
lanes to clk_fwd at FF             -7.9 to +8.3 ps        -5.1 to +9.9 ps
hold, SS and FF                    +15.4, +13.9 ps        +15.8, +16.4 ps
clk_core skew, insertion at SS     21.4, 214.7 ps         21.1, 227.7 ps
cells, SLVT share                  66,300, 8.1%           66,753, 5.2%
utilization after the flow         59.7%                  60.1% (90.7% with decap)
spare cells, clusters              none                   722, 38
decap                              none                   7,031 um2, 111 pF
static IR drop, VDD and VSS        1.70%, -               1.69%, 1.12%
power at TT, workload              49.9 mW                50.2 mW
mutants, default and control       93.3%, 95%            93.3%, 95%
=================================  =====================  =====================

The power figure has no decap in it, since the Liberty files hold none; by
the circuit simulator the decap adds 0.46 uW at TT. The 0.3 mW more than
release 1.1 was not broken down.

The mutant logs of two earlier runs were read for mutant 1 of the default
draw, whose verdict changes between runs of the same RTL. The cause is the
20 s CPU limit of sign-off's proof, which this mutant nearly fills; the
design review lists it with its evidence. Runs r19 and r20 recorded it as
caught, but their 29 of 30 counted mutant 31, drawn in place of mutant 1 once
it was proved equivalent. It survived here.

Not run here: the DRC draws with other seeds and the deck on the windows they
leave (run r25), and the sign-off from a clean checkout (run r26).
