r38: the bench trial's measures, run one at a time
==================================================

Run r37 left one figure of the bench trial short: with the patched bench,
the default mutant draw caught 28 of 30 (93.3%) at 0.8 ns, against 29 of 30
(96.7%) at 0.8888 ns and in release 1.3 (run r30). The one extra survivor
was mutant 1 (``pgen_merge_q.sv:293``, the reset value of
``released_earlier[1]``), which ``make mutant-proofs`` proves equivalent to
the RTL, so no test can catch it. Run r37 read the difference between its
5.0 ns and 3.0 ns stream reset trials as an effect of the reset width. This
run read the proof logs of those trials and of the trial cases, and found
that the machine's load decides that mutant's verdict, not the bench.

Mutant 1's verdict
------------------

Sign-off replaces a surviving mutant, "set aside", when a proof shows that
it changes only a RAM's idle pins or reads that no output uses. For
mutant 1 that proof is a property search on the same model in every trial
below, since the RTL is that of releases 1.3 and 2.0 and the bench does not
enter it. Every log that finished ends in the same invariant (frame 6,
9 clauses, 5,058 flops), and every log that ran out holds the same progress
lines up to the same frame-7 line. Sign-off gives each proof 20 s of
processor time, reading the model included. In the mutant check of case q1
below, the proof's process had used 19 s of processor time when it was last
seen, 0.5 s before it ended, and its search took 16.75 s of that.

=======================================  ===========  =====================  ==============================  =========
mutant check (its logs)                  period       beside it              proof of mutant 1               mutant 1
=======================================  ===========  =====================  ==============================  =========
r37, measures-1.3, 3 cores               0.8888 ns    other trial cases      proved, search 15.24 s          set aside
r37, measures-2.0, 3 cores               0.8 ns       other trial cases      ran out of its 20 s             survived
r37, measures-2.0 again, 8 cores         0.8 ns       not recorded           ran out of its 20 s             survived
r37, mutant check alone, 4 cores         0.8 ns       a CI run               ran out of its 20 s             survived
r37, 3.0 ns stream reset, 4 cores        0.8 ns       the 5.0 ns trial       ran out of its 20 s             survived
r37, 5.0 ns stream reset, 4 cores        0.8 ns       the 3.0 ns trial       proved, search 15.18 s          set aside
r38, q1, mutant check alone, 4 cores     0.8 ns       nothing                proved, search 16.75 s          set aside
r38, measures-2.0                        0.8 ns       its coverage           proved, search 15.52 s          set aside
r38, measures-1.3                        0.8888 ns    its coverage           proved, search 15.59 s          set aside
=======================================  ===========  =====================  ==============================  =========

Of the four runs of run r37 at 0.8 ns with the 2.0 ns stream reset, three
ran while the machine did other work: the whole trial, and the mutant check
alone while a CI run in a fresh clone was going. What ran beside the fourth
was not recorded. The 3.0 ns
and 5.0 ns trials of run r37 ran side by side, and their proofs
of mutant 1 started in the same minute: one finished and one ran out. The
stream reset width therefore did not decide mutant 1, and the last paragraph
of run r37's mutant section is corrected by this run. The width of 2.0 ns
stays for the coverage of the flush handshake that run r37 gives.

The design review's section Weaknesses of the testbench already lists this
limit for releases 1.0 to 1.2 (solver time of 17.6 to 17.8 s, runs r18, r20
and r23). The time limit belongs to the sign-off command; it is not a
setting of the project, and the project's ``patience`` does not raise it.

Change (commit 2bf0895)
-----------------------

* ``eco/bench.mk``: in ``make bench-trial`` the two measuring cases start
  after every other case, and ``measures-1.3`` after ``measures-2.0``, so
  no other trial case shares the machine with their proofs. Within a case,
  sign-off still runs the coverage check beside the mutant check. The bench, the
  patch, the seeds and the number of cores (4) are unchanged. A measuring
  case made on its own (``make bench-trial-measures-2.0``) keeps no order.
* ``scripts/bench_trial.py`` takes ``--floor FIGURE=PERCENT``, and
  ``make bench-trial`` passes release 1.3's figures of run r30: 98.4% of
  lines, 97.2% of branches, 96.7% and 95% of mutants. A case whose figure,
  rounded to one decimal as the documents give it, is below its floor now
  fails the summary, and the summary's exit status reaches make; before, the
  summary showed only the default draw's figure and a pipe hid its status.

The floor was seen to fail on run r37's report of ``measures-2.0``, read
before this run replaced it::

    FAIL measures-2.0: PARTIAL, coverage pass, mutants pass, 5 items passed
        figure mutants_percent 93.33333333333333
        below floor mutants_percent: 93.3 < 96.7
    2 of 3 trial cases pass        (exit status 1)

Results
-------

``make -j 4 bench-trial TRIAL_CORES=4`` on commit 2bf0895 with nothing
else on the machine, 34 min 20 s. The eight other cases ran four at a time,
then ``measures-2.0`` from 06:49 to 06:58 and ``measures-1.3`` from 06:58
to 07:08. The summary, without the ``bench_cycles`` lines of the RTL cases,
which equal run r37's::

    PASS rtl-0.70: PARTIAL, bench pass, 17 items passed
    PASS rtl-0.75: PARTIAL, bench pass, 17 items passed
    PASS rtl-0.80: PARTIAL, bench pass, 17 items passed
    PASS rtl-0.8888: PARTIAL, bench pass, 17 items passed
    PASS rtl-1.00: PARTIAL, bench pass, 17 items passed
    PASS gates-2.0: PARTIAL, gatesim pass, 24 items passed
    PASS gates-1.3: PARTIAL, gatesim pass, 24 items passed
    PASS rtl-1.2: PARTIAL, bench pass, 17 items passed
    PASS measures-2.0: PARTIAL, coverage pass, mutants pass, 5 items passed
        figure branches_percent 98.70801033591731
        figure control_mutants_percent 95.0
        figure lines_percent 99.1130820399113
        figure mutants_percent 96.66666666666667
    PASS measures-1.3: PARTIAL, coverage pass, mutants pass, 5 items passed
        figure branches_percent 98.70801033591731
        figure control_mutants_percent 95.0
        figure lines_percent 99.1130820399113
        figure mutants_percent 96.66666666666667
    10 of 10 trial cases pass

================================  ===============  ===============  ===============
figure                            1.3, locked      2.0 at 0.8 ns    1.3 at 0.8888
                                  bench (r30)      (trial)          (trial)
================================  ===============  ===============  ===============
lines                             98.4%            99.1%            99.1%
branches                          97.2%            98.7%            98.7%
mutants, default draw             96.7%            96.7%            96.7%
mutants, control draw             95%              95%              95%
================================  ===============  ===============  ===============

In both measuring cases the survivors are mutant 20 of the default draw and
mutant 107 of the control draw, as in runs r29, r30 and r37, and sign-off set
aside mutants 1 and 7 of the default draw and 91 of the control draw. The
bench, gate-level and older-release cases repeat run r37's results, with the
same cycle counts.

Continuous integration
----------------------

``.ci/run`` with an empty HOME in a fresh clone of commit 2070a00, beside the
locked files, in 712 s::

    PASS  lock         3 of 3 items passed, 0 s
    19 passed, 0 failed

Weakness
--------

Mutant 1's verdict still rests on a proof that ends about 1 s inside its
limit on a quiet machine. With the same RTL and bench, a loaded machine
reads 28 of 30 (93.3%) at either period. ``make mutant-proofs`` proves the
mutant equivalent on its own, and no test can catch it.

Not run
-------

Sign-off of release 2.0, which still runs the locked bench and reads SIGNOFF
OPEN as in run r36, and the 5.0 ns stream reset again with the measuring
cases alone.
