r35: the bench runs traced at 0.8 ns, and the lane trim ECO of release 2.0
==========================================================================

Two questions were left by run r33: why the locked bench's runs ``tables``
and ``rst_core`` fail their scenario checks at 0.8 ns, and how ``dac_q[0]``
comes back inside the release's own lane bound of 12 ps.

The two bench runs
------------------

A copy of the locked bench, outside the repository, printed the clock
cycle and time base at the steps of both runs. It was built and run in the
simulator (a Verilator build of the copy was stopped after 47 minutes on one
file). At 0.8 ns both runs ended with the errors of sign-off's bench, at the
same times and cycles (``ERROR at 18053.700 ns, core cycle 22567, now
8000`` and ``ERROR at 5451.913 ns, core cycle 6815, now 0``); at 0.8888 ns
both passed.

=====================================  ===============  ===============
step (time base)                       0.8 ns           0.8888 ns
=====================================  ===============  ===============
``tables``: template loads done        5710             5375
``tables``: polarity write done        5879             5617
``tables``: MARK word sent, for        7448, 8348       7069, 7969
``tables``: run ends                   8000             8000
``rst_core``: short reset falls        1716             1696
``rst_core``: lanes go idle            1702             1702
=====================================  ===============  ===============

* ``tables`` sends its MARK word for 900 cycles after the time base at that
  moment. Between the polarity write and the MARK word lie 21 register
  accesses, 108 idle cycles, a wait of 300 cycles and a drain of the stream.
  The accesses take the same time in ns at either core clock, 5.1
  ``clk_cfg`` cycles from request to acknowledge on average (1,885 cycles
  over 367 accesses at 0.8 ns), so at 0.8 ns they span 11% more core
  cycles. The marker then falls at 8348, after the run's end at 8000. At the
  bench's own clock of 0.8888 ns it falls at 7969, 31 cycles before the end.
* ``rst_core`` waits 40 core cycles after its stream words and then a time
  in ns before its short core reset. The light traffic plays from 1616 to
  1702 in every period. The reset falls at 1716 at 0.8 ns, after the lanes
  have gone idle, and at 1696 at 0.8888 ns, while they still play.

Both failures come from the bench's own schedule. The design's part in it
is the register port's latency, which is set by two-flop synchronizers each
way and must keep its cycle timing. The pending rows now cite these figures.

Lane trim ECO
-------------

In the layout of run r32, ``dac_q[0]`` read -12.4 ps early and +7.5 ps late
at SS. Its port buffer stands 0.43 um east of the place that the flow gives,
because the tree stage's legalizer found the row west of its launch register
taken. The new stage ``lane_trim`` (``eco/lane_trim.tcl``, settings in
``eco/lane_trim_settings.tcl``) runs on the routed database and gives the
listed lanes' port buffers another master of the same outline. No cell
moves, and only the nets on the swapped pins are rerouted. Trials on the
flow's own extraction, with one corner loaded:

==============================  =====================  =====================
dac_q[0] port buffer            SS, rise and fall      FF, rise and fall
==============================  =====================  =====================
BUFx5 SLVT (the 1.3 cell)       -12.4/+7.5             -4.5/+6.2, -6.3/+4.3
BUFx4f SLVT, not rerouted       -14.5/+5.3             not timed
BUFx5 LVT (run r32)             -7.3/+13.3             not timed
BUFx4f LVT, rerouted            -9.7/+10.8,            -4.7/+6.1,
                                -10.8/+9.6             -6.5/+4.2
==============================  =====================  =====================

BUFx4 and BUFx3 have other outlines and would move cells, so they were not
taken. BUFx4f LVT stands: the clk_fwd port buffer has the same drive, and
the other lane cells are LVT. The LVT cell moves the lane about 2.7 ps later
at SS and hardly at FF, so this one lane tracks the corners less closely
than the others; its FF window stays inside -6.5 to +6.2 ps. The stage
rerouted 2 nets with no router violation and is deterministic: two runs
wrote the same DEF (SHA-256 5542641c3281).

Sign-off
--------

``make signoff SIGNOFF_CORES=12`` at commit 5c9733d read::

    PASS  equiv        6 of 6 items passed, 227 s
    PASS  slack        36 of 36 items passed, 231 s
    OPEN  bench        15 of 17 items passed, 878 s
    OPEN  gatesim      20 of 24 items passed, 1017 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN pgen_1250 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

Setup is +16.0 ps at SS (``dac_q[13]``), hold +2.9 ps at FF in both modes
(the register port's write data into a voice SRAM), skew 14.7 ps, IR drop
1.82%, power 55.8 mW: the figures of run r33. The own checks of that run
failed on scan shift and the four-state run, because the stage wrote its
netlist with the decap cells, which have no model. The stage now leaves out
every cell of the spacer type, as the final stage does; the DEF stayed the
same, and ``make own-checks`` then passed every check::

    PASS lane table: 29 lanes within 11.9 ps of clk_fwd (target +-12 ps, window +-35 ps), SS and FF, ...
    PASS scan shift: 8 chains of 1615 1616 1616 1615 1616 1616 106 87 flops ...
    PASS four state: 72 output bits known in 4000 samples over 2000 clk_core cycles after the resets

The lanes lie within -11.9 to +11.0 ps at SS; the closest to the bound is
``dac_marker`` at -11.9 ps early, which the stage does not touch.

``signoff run signoff/pgen_1250.toml --release -j 10`` on the same layout
read ``SIGNOFF FAIL pgen_1250 (not signed off): 26 passed; failed: bench,
coverage, mutants, gatesim``: the release bars fail the four open checks and
nothing else.

The views written from the trimmed layout (``make views``) read back under a
top with two copies within 0.5 ps of flat timing at SS, 0.4 ps at TT and
0.3 ps at FF, once the reference arrival and common-path credit are counted
(``make readback``).

The 'tool:' rows, tried again
-----------------------------

* Release 1.3's equiv check (``signoff run signoff/pgen_marker.toml --only
  equiv -j 4``, signoff 1.6d) again left the 152 ``product_ii`` and
  ``product_iq`` registers undecided, in 1,870 s; every other register,
  output and macro input was proved. ``make own-undecided RELEASE=1.3`` on
  that run's points proved all 152 equal, cone by cone, in 25 s.
* The drc check of signoff 1.6d still takes only ``--seed`` and cannot be
  aimed at a window. On the 2.0 layout, ``make drc-draws`` ran the ten
  recorded seeds beside sign-off's own draw: all eleven passed, and 83 of the
  270 windows stayed unread (``make drc-windows``). ``make drc-unread`` ran
  the flow's deck on those 83 windows::

    PASS drc unread windows: the deck ran on all 83 windows that no draw read, and every marker inside them is of a rule that the read windows also show (14 such rules)
