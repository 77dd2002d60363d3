r30: every release from a clean checkout, with the tree at release 1.3
=======================================================================

At commit f4fc43f, where ``rtl/`` and ``tb/`` hold release 1.3 and releases
1.0 to 1.2 are built from the copy of ``make base``, four fresh clones each
ran ``make signoff RELEASE=x SIGNOFF_CORES=7`` alone, with ``build/`` linked to
an empty folder of its own and nothing else run before it: 1.3 and 1.2 side
by side, then 1.1 and 1.0. The clones stood where the locked files cannot be
found, so the lock check reads N/A in these runs; it passes in the working
tree (``signoff lock``: LOCK PASS).

=======  ====================================================  ==========  ===========
release  sign-off line                                         own checks  wall time
=======  ====================================================  ==========  ===========
1.3      SIGNOFF OPEN pgen_marker: 28 passed; open: equiv      all pass    56.4 min
1.2      SIGNOFF PASS pgen_spares: 29 passed                   all pass    34.7 min
1.1      SIGNOFF PASS pgen_eco: 29 passed                      all pass    30.8 min
1.0      SIGNOFF PASS pgen: 28 passed                          all pass    31.4 min
=======  ====================================================  ==========  ===========

Release 1.3's equiv check left the same 152 product registers of the voices
undecided as in run r29 (2,639 s), under the row of ``signoff/pending``, and
``make own-undecided`` proved all 152 in 21 s. Its own checks::

    PASS metal-fix: no protected net changed, only metal and via masks changed; 26 nets with changed wiring
         (8 added, 0 removed, 18 reconnected) on V1 M2 V2 M3 V3 M4, ..., 9 spare cells used (limit 14)
    PASS undecided: 152 registers in 8 groups proved equal, cone by cone with scan_en at 0, 4 threads, 21 s
    PASS lane table: 29 lanes within 11.3 ps of clk_fwd (target +-12 ps, window +-35 ps), SS and FF
    PASS release 1.0: make rebuilds the routed DEF of release 1.0 byte for byte (a2b5239d8b84)
    PASS release 1.1: make rebuilds the routed DEF of release 1.1 byte for byte (1f13167c9139)
    PASS release 1.2: make rebuilds the routed DEF of release 1.2 byte for byte (4645d7f74b4b)

The routed DEF of release 1.3 has SHA-256 22ce84d15255, the same in the clean
clone and in the working build; ``doc/release_1.3.sha256`` now holds it. Every
figure of runs r26 and r29 came out again: setup +41.8 ps, lanes +15.8 ps,
hold +15.8 ps, skew 21.1 ps, insertion 227.7 ps, IR drop 1.69% and 1.12%,
power 50.15 mW, coverage 98.4% and 97.2%, mutants 96.7% and 95%. The record
check of each run found every recorded figure of its configuration in
``runs/signoff.csv`` again (23 of 23), so no row there changed.

``git status`` was clean in each clone after its run: the lane table of the
current release now names the routed DEF's sum instead of the commit, so a
run rewrites ``doc/lane_table.rst`` with the same bytes unless the layout
changed. Before this, the clean checkout of 206635d stopped with SIGNOFF FAIL
and 0 checks passed, because ``make signoff`` did not depend on the patched
design file, the synthesis of release 1.3 or the GDS of release 1.2; every
file that a configuration or own check reads is now a prerequisite.
