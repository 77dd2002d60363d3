r32: release 2.0 layout, tree aim and lane window
=================================================

``make final RELEASE=2.0`` runs the stages of release 1.2 in
``build/flow-2.0`` on the synthesis at 0.8 ns (run r31). Each attempt below
changed one thing that the one before it showed; each took 1.5 to 3 minutes
from the stage that changed. Figures are the flow's own, at SS and FF with
estimated or extracted parasitics; the lane figures come from
``make own-lane-table RELEASE=2.0`` on the views' SPEF.

===  ==============================================  ========  =========  ======  ============================
#    change                                          setup SS  hold FF    skew    lanes at SS (ps)
===  ==============================================  ========  =========  ======  ============================
1    1.2 stages and settings, outline of 1.3         +15.9     +12.9      34.0    not read
2    tree target 20 ps (was 40), decap on half the   +25.3     +12.7      13.8    -12.1 to +10.1 (marker early)
     free rows
3    clk_fwd branch's LVT buffer BUFx3               +10.2     +14.4      15.3    -11.6 to +11.2
4    pins of release 1.3 placed from its DEF         +22.7     +13.6      16.0    -10.6 to +12.2
5    branch buffer back to BUFx2 (the 1.3 cells)     +16.4     +3.9       16.1    -12.4 to +11.0
6    lane port buffers and registers held FIRM       +29.4     +12.1      16.1    -15.9 to +10.9
7    5, with dac_q[0]'s port buffer in LVT           +16.4     +3.9       16.1    -12.4 (others) to +14.1
===  ==============================================  ========  =========  ======  ============================

* Attempt 1 spread the clk_core sinks over 34 ps, the voices' SRAM clock pins
  earliest; a target of 20 ps gave 13.8 ps.
* Attempt 1 also placed the pins by the pin placer, whose choice follows the
  netlist: sign-off's frozen check found 123 pins moved and 84 out of order
  against the 1.3 DEF. From attempt 4 on, ``scripts/pin_places.py`` writes
  every pin of the 1.2 pin stage (which 1.3 keeps) as a ``place_pin``
  command, and the frozen check passes.
* The lanes' windows are about 20.6 ps wide at SS, from the derates on the
  branches after the common clock point, so the release's own bound of
  +-12 ps leaves +-1.7 ps for their centre and their spread. Attempts 3 and 4
  moved clk_fwd about 1 ps earlier; with the pins fixed, that put dac_i[11]
  and dac_q[11] to +12.2 ps.
* In attempt 5 every lane lies within -11.9 to +11.0 ps but dac_q[0], at
  -12.4 ps early and +7.6 ps late. The legalizer of the tree stage put its
  port buffer 0.43 um east of the place that the flow gives, next to the
  edge, because its launch register's row was taken further west; 8 of the
  lane buffers stand off that place, by 0.05 to 0.43 um.
* Attempt 6 held the lane cells where the flow puts them (FIRM). All buffers
  then stood at one x, but the windows widened to 26 ps and fell into two
  groups 3.5 ps apart, and it was dropped.
* Attempt 7, an ECO on the routed database that gave dac_q[0]'s buffer the
  LVT cell of the same outline, moved that lane 5.7 ps later, too far, and
  was dropped.

The layout of attempt 5 stands (setup and hold judged by sign-off in run
r33). Its lanes meet the specification's +-35 ps with 22.6 ps to spare and
miss the release's own +-12 ps by 0.4 ps on dac_q[0] at SS; the FF window is
-6.3 to +9.9 ps.
