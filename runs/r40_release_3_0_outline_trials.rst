r40: release 3.0 outline trials and first layouts
=================================================

Commits 61b4bb2 and b74b7cd. Release 3.0 lays out the synthesis of release
1.3 (``build/synth-1.3``) with the stages of 1.2 in ``build/flow-3.0``; the
outline trials ran with ``OUTLINE=a`` to ``e`` in folders of their own, on
four threads, through global route (``11_global_route``). The pins of 1.3
went on each new edge in the same order and on the same layers. Read for
each trial: the region densities of ``scripts/region_density.py`` at
detailed placement, the congestion report and tightest area of global
route, the worst paths at SS (``9_worst_paths.txt`` and the stage figures),
and the placed picture of trial c. IR at placement is ``make trial-ir``.

Outlines
--------

=====  ===========  =========  ===========  ==========  ==========  ==========  ===========  ==========
trial  sites, rows  die um2    utilization  centre      east band   voice cols  GR overflow  WNS SS GR
=====  ===========  =========  ===========  ==========  ==========  ==========  ===========  ==========
a      2350 x 567   20,655     66.3%        64.2%       67.7%       35%, 41%    1            +22.7 ps
b      2300 x 555   19,814     69.2%        68.0%       71.9%       45%, 75%    1            +28.5 ps
c      2250 x 543   18,990     72.3%        72.6%       75.5%       71%, 80%    2            +19.4 ps
d      2200 x 531   18,183     75.6%        78.5%       78.3%       73%, 81%    4            +8.0 ps
e      2150 x 519   17,395     79.1%        stopped     stopped     stopped     stopped      stopped
=====  ===========  =========  ===========  ==========  ==========  ==========  ===========  ==========

Utilization is of cells and macros over the core at synthesis; densities are
of standard cells over the free row area at detailed placement; overflow is
in tracks after the last global route of the stage. Trial e stopped in
global placement, whose minimum feasible density of 0.846 lies over the
target density of 0.82. Release 1.2's placement
reads 50.3% in the centre, 55.6% in the east band and 39% and 46% in the
voice columns. Hold at FF was +20 ps in every trial. Trial c is the outline
of 3.0: 21.9% under the 24,328 um2 of 1.0 to 2.0 and 8.2% under the goal,
with 19.4 ps of setup at global route, where d kept only 8 ps.

The first trial a ran with the 1.x rule that blocks channels under 12 um,
which blocked the 12 um voice channels (density 4%); the bound is 10 um in
3.0, and the 7 um code channels keep their blockage.

FIFO inset, on outline c: its strip runs near 80% at any width, so the width
follows timing and pin access.

======  ===========  ===========  =========================  ==========
inset   strip        GR overflow  tightest gcell             WNS SS GR
======  ===========  ===========  =========================  ==========
16 um   78.4%        2            105% at the FIFO pin edge  +19.4 ps
20 um   80.6%        6            101%                       +8.5 ps
12 um   79.5%        6            97%, south banks           +22.4 ps
======  ===========  ===========  =========================  ==========

The inset is 12 um. IR at placement (``make trial-ir``, standard cells at
39.75 mW by area, macros at their stated power) read VDD 0.63% and VSS
0.56% on release 1.2's placement, whose sign-off figures are 1.69% and
1.12%, and VDD 0.76 to 0.90% and VSS 0.76 to 0.93% on trials a to d (c:
0.85%, 0.76%). Scaled by 1.2's ratios, c would read about 2.3% on VDD, over
the 2.0% at which 3.0 adds straps; sign-off's ir check on the routed layout
decides it. The floorplan check holds 3.0's utilization (72 +- 3%) and core
(2250 x 543, die at most 20,679 um2): on trial b it read ``FAIL outline:
core 2300 x 555 sites and rows, die 19814 um2 (at most 20679)``.

Layouts of outline c
--------------------

======================================  =================  ============  ==========
clk_fwd branch                          lanes at SS        SS setup      FF hold
======================================  =================  ============  ==========
cells of 1.2                            -16.4 to +7.5 ps   +35.9 ps      +15.2 ps
second delay buffer SLVT                -10.4 to +12.5 ps  +20.0 ps      +12.8 ps
gate SLVT                               -8.9 to +13.7 ps   not read      not read
gate SLVT, port buffer BUFx5 SLVT       -10.2 to +12.2 ps  +25.6 ps      +14.5 ps
same, lane trim of four lanes           within 11.9 ps     as above      as above
======================================  =================  ============  ==========

Setup and hold are the flow's figures at ``13_final``. Every route ended
with no router violation. The last row is the layout of 3.0
(``lane_trim``); the own lane table passes at SS and FF within 11.9 ps.
``make signoff RELEASE=3.0 SIGNOFF_CORES=8`` at commit b74b7cd, in the
working build rather than a clean checkout, read::

    SIGNOFF FAIL pgen_compact (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

Every check passed but ``record``, which has no figures of ``pgen_compact``
in ``runs/signoff.csv`` until a run with ``--record`` writes them. Its
figures: setup slack +14.8 ps at SS, hold +13.8 ps at FF in both modes,
clk_core skew 15.7 ps and latency 201.9 ps, static IR drop 1.67%, power at
TT 50.3 mW, die 18,990 um2 (goal at most 20,679), coverage 99.1% and 98.7%,
mutants 93.3% and 95% (mutant 1's proof ran out beside the flow runs of the
own checks and trials), 250 events per kcycle with none late. IR stays under
2.0%, so 3.0 keeps the strap pitch of 1.x and adds no strap; the trial
estimate scaled from 1.2 (about 2.3%) was high.

``signoff run signoff/pgen_compact.toml --record -j 8`` then wrote the
figures of ``pgen_compact`` into ``runs/signoff.csv`` and read
``SIGNOFF PASS pgen_compact: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. The own checks of the same ``make signoff`` all
passed: scan shift, four-state, utilization (77.7% after the flow, 73.3% at
the scan-inserted netlist, decap on 50.0% of the free rows), SLVT 4.9% of
67,063 cells, clk_core skew 18.9 ps and insertion 227.6 ps, the lane table
within 11.9 ps, 31 spare clusters with no cell over 21.7 um from one, and
releases 1.0 to 2.0 rebuilt byte for byte. Not yet done for 3.0: a clean
checkout, ``--release``, its views' read-back and its own DEF sum.
