r37: trial of the bench with its scenario steps in core cycles
==============================================================

Runs ``tables`` and ``rst_core`` of the locked bench fail their scenario
checks at 0.8 ns because their register accesses, stream words and resets
are timed in ns on ``clk_cfg`` and ``clk_seq`` (runs r33, r35). The change
is written as ``eco/bench_schedule.patch`` against ``tb/pgen_tb.sv``, and
``make bench-patched`` applies it to a copy in ``build/bench-trial/tb``.
``tb/pgen_tb.sv`` stays the locked bench, so sign-off of release 2.0 still
reads the runs as open. ``make bench-trial`` runs sign-off's function checks
on the copy through ``signoff/pgen_1250_bench_trial.toml`` and
``signoff/pgen_bench_trial.toml``, whose design files
(``scripts/bench_design.py``) name the copy and set the clk_core period of
each case. This is a trial and signs nothing off. Commit 5a6ceb9 holds the
patch; the runs below used the same patch in ``build/``.

The locked bench across core periods
------------------------------------

The bench binary of sign-off's run r36 ran all twelve runs with seed 1 from
0.60 to 1.20 ns in steps of 0.02 ns, and at 0.75 and 0.8888 ns. Runs that
are not listed pass at every period.

=============  ======================  =============================================
run            fails at                first error
=============  ======================  =============================================
``sametime``   0.60 to 0.70 ns         counters read while the next chip's events
                                       are generated (43 issued and 37 late, but 84
                                       generated)
``tables``     0.60 to 0.86 ns         no marker with MARKER_LOW set before 8000;
                                       template loads past 6000 at 0.76 ns and
                                       shorter, and sample mismatches from them at
                                       0.64 ns and shorter
``rst_core``   0.72 to 0.88 ns         the short core reset stops the time base
                                       while the lanes are idle
=============  ======================  =============================================

Reading all twelve runs found no other step whose outcome changes between
0.70 and 1.0 ns. The steps that depend on the period with a margin are
listed further down.

Steps that moved
----------------

* ``tables`` sends its MARK word for 900 cycles ahead and now waits until
  the time base has passed that time before the stream is drained and the
  errors are read. The check that a marker was output with MARKER_LOW set
  keeps its condition and message, and the run still lasts to 8000 at least.
* The template loads of ``tables`` start at time base 150, while the first
  chips play, instead of 600. Their 86 register accesses take a fixed time
  in ns, and from 600 they passed the bound of 6000 at 0.76 ns and shorter.
* The short core reset of ``rst_core`` starts once the model shows the lanes
  busy for the next ``10 ns / period + 8`` samples, the reach of its random
  delay of up to 10 ns and the synchronizer. A new check fails the run if
  that stretch does not come within 1000 cycles.
* ``sametime`` reads its two counters from 800 cycles into each chip,
  instead of 850. The last group of a chip is at 800, and the model
  generates the next chip's first events from 936, so both reads fit in
  between at 0.70 ns.
* The short stream reset of ``rst_seq`` is 2.0 ns, under two ``clk_seq``
  cycles, instead of 5.0 ns. At 5.0 ns both sides of the stream FIFO reached
  CLEARED inside the reset, so the middle states of the flush handshake
  (``pgen_fifo_read.sv`` and ``pgen_fifo_write.sv``, STOP and the wait of
  CLEARED for the other pointer) were not reached at 0.8 ns at all, and one
  of them only by chance at 0.8888 ns. It is still shorter than the
  interface's minimum of 20 ns, as before, and the long pulse stays 200 ns.

Time base of each moved step, before from the traced copy of run r35 and
after from the patched bench's own lines in the trial's logs:

=======================================  ==============  ==============  ==============  ==============
step (time base)                         before, 0.8 ns  before, 0.8888  after, 0.8 ns   after, 0.8888
=======================================  ==============  ==============  ==============  ==============
``tables``: template loads start         600             600             150             150
``tables``: template loads end (< 6000)  5710            5375            5217            4879
``tables``: MARK word sent, for          7448, 8348      7069, 7969      6929, 7829      6557, 7457
``tables``: run waits past the MARK to   none, 8000      none, 8000      7830, 8000      7458, 8000
``rst_core``: short reset started        1706            1687            1744            1744
``sametime``: counters read from         1150            1150            1100            1100
=======================================  ==============  ==============  ==============  ==============

The short reset falls 7.75 ns after it starts in both benches, the same
draw. The lanes of the light traffic play from 1616 to 1702 and from 1744 in
every period, so the reset now starts as the next stretch begins. At 1.0 ns
it starts at 1672, inside the stretch before. ``sametime``'s reads end at
1179 at 0.8 ns and 1190 at 0.70 ns, against 1236.

Steps that depend on the period and did not move
------------------------------------------------

A second copy with lines that print these steps ran at 0.70, 0.8, 0.8888 and
1.0 ns (outside the repository). It was made before the short stream reset
was shortened, which changes none of these steps. Each passes with the
margin given.

===========================================  =================  =================  ==========
step and bound                               0.70 ns            1.0 ns             moved
===========================================  =================  =================  ==========
``workload`` code loads end, 15000           4990               4398               no
``workload`` tap load, next read + 250       191 to spare       216 to spare       no
``workload`` 16 code loads, next read + 250  208 to spare       217 to spare       no
``drift`` DRIFT_LIMIT cleared, before 8600   8090               8063               no
``offset`` ERROR read after TAP_CLAMPED      1598 after 87      1573 after 87      no
``tables`` polarity write, within 100        58                 36                 no
``rst_seq`` reset before its WAIT at 3800    1040               1037               no
``fifo_wrap`` late marker before the end     1260 to spare      1302 to spare      no
``fetch`` stream empty before the last WAIT  6655 of 7800       6668 of 7800       no
===========================================  =================  =================  ==========

In ``fetch`` every WAIT word enters the FIFO at least six bursts, 1200
cycles, before its time at each period, because the FIFO holds 130 words.
In ``rst_cfg`` the register port reset comes 2 and 3 ``clk_cfg`` cycles
after the request at every period, before the acknowledge, whose latency is
set by the ``clk_cfg`` synchronizer. The long core reset of ``rst_core``
holds its write until 17 to 21 ns after the release at every period.

Tolerances
----------

``reset_grace`` (5 core cycles), ``fwd_grace`` (8), the window of a CTRL
write from ``cfg_req`` to ``cfg_ack``, the 60 ``clk_seq`` cycles for
``seq_ready`` to fall and the watchdog are unchanged. ``check_table_bound``
allows 2 and 11 ``clk_cfg`` cycles beyond the idle latency for a table or
template load that waits for the core, and that wait counts core cycles.
The allowance of 11 is 69 core cycles at 0.8 ns, 62 at 0.8888 ns, 79 at
0.70 ns and 55 at 1.0 ns, so it depends on the period. It passes at all five
and is left as it is.

Trial results
-------------

``make bench-trial TRIAL_CORES=3`` with five cases at a time::

    PASS rtl-0.70: PARTIAL, bench pass, 17 items passed
    PASS rtl-0.75: PARTIAL, bench pass, 17 items passed
    PASS rtl-0.80: PARTIAL, bench pass, 17 items passed
    PASS rtl-0.8888: PARTIAL, bench pass, 17 items passed
    PASS rtl-1.00: PARTIAL, bench pass, 17 items passed
    PASS gates-2.0: PARTIAL, gatesim pass, 24 items passed
    PASS gates-1.3: PARTIAL, gatesim pass, 24 items passed
    PASS rtl-1.2: PARTIAL, bench pass, 17 items passed
    PASS measures-2.0: PARTIAL, coverage pass, mutants pass, 5 items passed
    PASS measures-1.3: PARTIAL, coverage pass, mutants pass, 5 items passed
    10 of 10 trial cases pass

The RTL cases run the tree's RTL, which is that of releases 1.3 and 2.0,
with sign-off's seed. ``gates-2.0`` runs the synthesized and final netlists
of 2.0 at 0.8 ns and ``gates-1.3`` those of 1.3 at 0.8888 ns, each from
three random starts and from all ones. ``rtl-1.2`` runs the RTL of releases
1.0 to 1.2 (``make base``) with the bench of those releases, which is the
patched copy with the release 1.3 bench patch reversed. Both patches apply
without fuzz. At 0.8888 ns every run checks as many samples as with the
locked bench, and ``rst_core`` 61 more (11,806 against 11,745).

================================  ===============  ===============  ===============
figure                            1.3, locked      2.0 at 0.8 ns    1.3 at 0.8888
                                  bench (r30)      (trial)          (trial)
================================  ===============  ===============  ===============
lines                             98.4%            99.1%            99.1%
branches                          97.2%            98.7%            98.7%
mutants, default draw             96.7%            93.3%            96.7%
mutants, control draw             95%              95%              95%
================================  ===============  ===============  ===============

Coverage rises over release 1.3's at both periods, because the 2.0 ns stream
reset reaches the middle states of the flush handshake. Before that change,
the same trial read 98.4% of lines at both periods and 96.9% of branches at
0.8 ns, one arm (``pgen_fifo_read.sv:70``) short of 1.3's 97.2%, which
``rst_seq`` reached for one cycle at 0.8888 ns alone. The five arms still
not reached are ``pgen_fifo_read.sv:60``, ``pgen_fifo_write.sv:51`` and
``:56`` and the full flags of ``pgen_regs.sv:473`` and ``:483``.

The default draw at 0.8 ns falls short of 1.3's 96.7%. It caught 28 of 30
in three runs, one beside other cases, one alone with 8 cores and one of the
mutant check alone with 4. Mutant 20
survives at both periods, as in run r29. Mutant 1 (``pgen_merge_q.sv:293``,
the reset value of ``released_earlier[1]``) survived at 0.8 ns, where
sign-off's proof of it ran out of its 20 s CPU limit, and was set aside at
0.8888 ns and in a first trial at 0.8 ns with the 5.0 ns stream reset. The
mutant holds voice 1 closed for the first cycle after a core reset, when the
queue is empty, and ``make mutant-proofs`` proves it equivalent to the RTL
again (``PROVED default_1: Verdict: EQUIVALENT (exit 0)``), so no test can
catch it. The mutant check alone at 0.8 ns with the short stream reset at
5.0 ns set mutant 1 aside again (29 of 30), and with it at 3.0 ns left it a
survivor (28 of 30), although the queue that holds the mutant is reset by
``rst_core`` alone. The short stream reset stays at 2.0 ns for the coverage
of the flush handshake, and the figure is a listed miss, not met.

Correction from run r38: the stream reset width did not decide mutant 1.
Its proof is the same in every trial and needs nearly all of its 20 s of
processor time; the 3.0 ns and 5.0 ns trials ran side by side, and the load
of the machine decided which proof finished. With the measuring cases run
alone, the default draw catches 29 of 30 (96.7%) at 0.8 ns as well.

Scenario checks on a bad schedule
---------------------------------

Two local copies of the patched bench, each with a bad schedule, ran
through the bench check at 0.8 ns. The first started the template loads at
1500, sent the MARK word for 2000 cycles ahead without waiting for it, read
``sametime``'s counters from 900 and waited for idle lanes before the short
core reset::

    fail run/test=sametime: ... now 1279: sametime: 43 issued and 37 late, but 84 events were generated
    fail run/test=tables: ... now 6548: scenario: template loads ran into the events of phase 9
    ERROR at 18361.913 ns, core cycle 22952, now 8385: scenario: no frame marker was output with MARKER_LOW set
    fail run/test=rst_core: ... now 0: scenario: the lanes were not busy when the core reset stopped the time base

The second asked for 1000 busy samples, which the light traffic never has::

    fail run/test=rst_core: ... now 2706: scenario: the lanes were not busy for the short core reset

``scripts/bench_trial.py`` read the first copy's report as ``FAIL`` with
exit status 1, and ``scripts/bench_design.py`` stops on a bench name that
the design file does not hold and on a missing bench.

Continuous integration
----------------------

``.ci/run`` with an empty HOME in two fresh clones of commit da23ef6, which
apply the patch in a step of their own (``make bench-patched``) and read the
two trial configurations::

    19 passed, 0 failed       (763 s, lock not applicable, the locked files are not found)
    19 passed, 0 failed       (833 s, PASS  lock  3 of 3 items passed)

From a fresh clone of commit bbee8e7 with an empty ``build/``, ``make
signoff`` rebuilt every layout and read the release's sign-off as before,
since the locked bench is what it runs. Every own check passed, and ``git
status`` stayed clean::

    SIGNOFF OPEN pgen_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults
    PASS lane table: 29 lanes within 11.9 ps of clk_fwd (target +-12 ps, window +-35 ps), SS and FF, ...
    PASS release 1.3: make rebuilds the routed DEF of release 1.3 byte for byte (22ce84d15255)

Not run
-------

The gate-level runs of releases 1.0 to 1.2 and the mutants of their RTL with
the new bench. Sign-off of release 2.0 itself, which still runs the locked
bench and reads SIGNOFF OPEN as in run r36.
