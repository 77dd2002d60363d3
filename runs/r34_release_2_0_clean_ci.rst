r34: release 2.0 from a clean checkout, and CI
==============================================

A fresh clone of commit 652f9db with ``build/`` linked to an empty folder ran
``make signoff SIGNOFF_CORES=8`` alone (33.3 minutes). It built the older
layouts, the pins of release 1.2 that 2.0 keeps, synthesis at 0.8 ns, the 2.0
layout, GDS and views, and read::

    SIGNOFF OPEN pgen_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
    PASS  record       23 of 23 items passed

The routed DEF and every figure are those of run r33; the record check found
its 21 figures and both sides of the frozen table again. The own checks gave
the results of run r33: every one passes but the lane table (dac_q[0] at
-12.4 ps at SS against the own bound of 12 ps), so ``make signoff`` ended
with exit status 2. ``git status`` was clean afterwards.

``.ci/run`` ran in two fresh clones of the same commit with an empty ``HOME``
and an empty ``build/``: one where the locked files cannot be found (710 s,
the lock check N/A) and one where they can (725 s). Both gave
``16 passed, 0 failed``, and the second read ``PASS lock 3 of 3 items``. Its
sign-off steps on the 2.0 sources read SIGNOFF PARTIAL with bench, coverage
and mutants open under the rows of ``signoff/pending``.
