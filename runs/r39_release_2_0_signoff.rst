r39: release 2.0 signed off from a clean checkout
=================================================

``tb/pgen_tb.sv`` is now the bench with its scenario steps placed in core
cycles, which runs r37 and r38 tried as a patch (commit 0c133f9). The patch
and its make step are gone. Releases 1.3 and 2.0 run the tree's bench, and
releases 1.0 to 1.2 run its copy from ``make base``, with the release 1.3
bench patch reversed at no fuzz. Commit 8d207e3 added
``doc/release_2.0.sha256`` and the own check ``release 2.0``, kept 2.0's lane
table as ``doc/lane_table_2.0.rst``, and removed the four ``pgen_1250``
pending rows for bench, gatesim, coverage and mutants.

Sign-off
--------

A fresh clone of 8d207e3, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_CORES=8`` (release 2.0 then being the default). It
built synthesis, the layouts of 1.0 to 2.0, GDS, views and the routed
picture, and ended with exit status 0 after 2,080 s. Sign-off read::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS pgen_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Then ``signoff run signoff/pgen_1250.toml --release`` in the same checkout
read ``SIGNOFF PASS pgen_1250: 30 passed`` with the same four checks not
applicable, in 20 minutes.

Figures of the release run:

=================================  ==============================
figure                             release run
=================================  ==============================
setup slack at SS (lanes)          +16.0 ps
hold slack at FF, func and shift   +7.0 ps
clk_core skew, latency             14.7 ps, 219.3 ps
static IR drop                     1.82% (12.7 mV)
power at TT                        55.8 mW
lines, branches                    99.1%, 98.7%
mutants, default and control       93.3%, 95%
events per kcycle, late            250, 0
bench cycles                       39,681
die                                24,328 um2
=================================  ==============================

Both runs read the default mutant draw at 93.3%, above the specification's
85%. The survivors are 1, 20 and 107. Mutant 1 (``pgen_merge_q.sv:293``)
is the equivalent mutant that sign-off's proof sets aside when it finishes
in its 20 s of processor time (run r38), and ``make mutant-proofs`` proves it
equivalent. In both runs the outline trials of release 3.0 ran beside the
mutant check, as four-thread layout runs, and the proof ran out. The make
target itself starts nothing beside sign-off.

Own checks
----------

Every own check passed::

    PASS scan shift: 8 chains of 1615 1616 1616 1615 1616 1616 106 87 flops
    PASS four state: 72 output bits known in 4000 samples over 2000 clk_core cycles
    PASS utilization: 61.3 % after the flow (hold_trim.def), 77.6 % with its decap
    PASS vt share: SLVT 7.0 % of 69671 cells (at most 28 %)
    PASS clock tree: clk_core skew 16.1 ps (at most 30), insertion 242.1 ps (at most 350)
    PASS lane table: 29 lanes within 11.9 ps of clk_fwd (target +-12 ps, window +-35 ps)
    PASS spares: 38 clusters, 722 spare cells, farthest cell 22.0 um (limit 25)
    PASS release 1.0 ... release 2.0: make rebuilds the routed DEF byte for byte

The routed DEFs' sums:

=======  ===================================  ============
release  routed DEF                           SHA-256
=======  ===================================  ============
1.0      ``build/flow/13_final.def``          a2b5239d8b84
1.1      ``build/flow/lane_eco.def``          1f13167c9139
1.2      ``build/flow-1.2/13_final.def``      4645d7f74b4b
1.3      ``build/flow-1.2/marker_eco.def``    22ce84d15255
2.0      ``build/flow-2.0/hold_trim.def``     9c1d32446c17
=======  ===================================  ============

The own check ``release 2.0`` read ``FAIL release 2.0:
build/flow-2.0/hold_trim.def differs from the sum in doc/release_2.0.sha256``
with exit status 2 when the committed sum had one digit changed, and passed
with the sum restored.

The older releases with the new bench
-------------------------------------

In the same checkout, sign-off's function checks ran for each older
configuration with its own ``--out``, one configuration at a time, at
``-j 4``:

====================  ==================================  =============  ============
configuration         checks                              lines, branch  mutants
====================  ==================================  =============  ============
``pgen_marker`` 1.3   bench, gatesim, coverage, mutants   99.1%, 98.7%   96.7%, 95%
``pgen_spares`` 1.2   bench, gatesim, coverage, mutants   99.1%, 98.7%   93.3%, 95%
``pgen_eco`` 1.1      bench, gatesim                      not measured   not measured
``pgen`` 1.0          bench, gatesim                      not measured   not measured
====================  ==================================  =============  ============

Every check passed, with 38,529 bench cycles in each. Coverage is above the
98.4% and 97.2% of run r30 in both. The default draw of ``pgen_spares``
read 93.3%, under r30's 96.7%: its one extra survivor is mutant 1 again, and
the release 3.0 layout runs shared the machine while it ran. This is the
same proof running out, not a change of bench or RTL; the run was not
repeated on a quiet machine in this session.
