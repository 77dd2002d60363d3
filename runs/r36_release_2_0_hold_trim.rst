r36: the hold trim ECO of release 2.0
======================================

Sign-off of run r35 read hold at FF of 2.9 ps in both modes, on the
register port's write data into the SRAMs of voices 0 and 1
(``u_regs.tbl_gen_wdata[31]`` to ``wd_in[31]``). Global routing had repaired
hold with a margin of 20 ps, and detailed routing took it away. Setup on the
same paths has over 400 ps at SS. Only four endpoints lay under 8 ps at FF in
sign-off's timing: bits 31 and 51 into voices 0 and 1.

On the flow's extraction of the routed layout, eight endpoints lay under
10 ps at FF, all of them bits 31, 47, 51 and 55 of the write data into voices
0 and 1 (3.9 to 9.7 ps). Each of the four nets also feeds other SRAMs or hold
buffers.

Attempts
--------

1. ``repair_timing -hold -hold_margin 10`` on the routed database, with the
   standing cells to be locked afterwards. It found the 8 endpoints and
   inserted 152 hold buffers, 194 cells in all. The stage stopped at its own
   bound of 40 changed cells, and the attempt was dropped.
2. One BUFx2 LVT for each of the four nets, in front of its late loads
   (``insert_buffer -load_pins``), asked for 1.5 um west of the westmost of
   them. Only fill leaves its sites: the decap and every other cell stay
   locked, and only the 4 new cells are legalized. The 8 nets on their pins
   are routed again, with no router violation, and fill goes back. On the
   flow's extraction, hold at FF rose from 3.9 to 8.8 ps, with setup
   unchanged at 16.4 ps (the lanes' paths are not in the flow's timing). The
   stage is ``hold_trim`` (``eco/hold_trim.tcl``, settings in
   ``eco/hold_trim_settings.tcl``). It fails when a hold endpoint under the
   margin is a port, when more than 12 nets need a cell, or when hold after
   the trim is under 8 ps. Two runs wrote the same DEF (SHA-256
   9c1d32446c17).

Sign-off
--------

``make signoff SIGNOFF_CORES=14`` at commit 7f67fdd read::

    PASS  slack        36 of 36 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  drc          3 of 3 items passed, 618 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN pgen_1250 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

==================================  ==========================================
hold at FF, func and shift          +7.0 ps (``u_regs.tbl_gen_wdata[31]`` to
                                    voice 3's ``wd_in[31]``; 9.1 ps in r35)
hold at SS                          +34.0 ps registers, +15.2 ps lanes
setup at SS                         +23.2 ps registers, +16.0 ps lanes
clk_core skew                       14.7 ps
IR drop, power at TT                1.82%, 55.8 mW
cells                               69,671 placed (4 more than r35)
==================================  ==========================================

The 4 cells took two SRAM loads each off their nets, so the loads that stay
on them see less load and an earlier edge. Voice 3's bit 31 fell from
9.1 ps to 7.0 ps and is now the worst, under the stage's margin of 10 ps,
which it judges on the flow's extraction (8.8 ps there). No other endpoint
is under 9 ps. Every own check passes, the lane table at 11.9 ps as in run
r35, and releases 1.0 to 1.3 rebuild byte for byte.

Clean checkout
--------------

A fresh clone of commit 7f67fdd with ``build/`` linked to an empty folder ran
``make signoff SIGNOFF_CORES=8`` (about 36 minutes, beside two drc draws at
a time). It built the older layouts, the pins of release 1.2, synthesis at
0.8 ns, the 2.0 layout with both trims, GDS and views, and read
``SIGNOFF OPEN pgen_1250 (not signed off): 25 passed; open: bench, coverage,
mutants, gatesim; not applicable: lock, ...``, with ``record 23 of 23``; the
lock check is not applicable where the locked files cannot be found. Every
own check passed, and make ended with status 0. ``git status`` then showed
only ``doc/lane_table.rst``, which the run rewrote with the sum of the
trimmed layout; that file equals the one committed after the clone
(cce7b22).

The views of the trimmed layout read back under a top with two copies within
0.5 ps of flat timing at SS, 0.4 ps at TT and 0.3 ps at FF (``make
readback``), as in run r35.

``.ci/run`` ran in two fresh clones of commit cce7b22 with an empty ``HOME``
and an empty ``build/``: one where the locked files cannot be found (667 s,
the lock check not applicable) and one where they can (713 s, ``PASS lock 3
of 3 items``). Both gave ``16 passed, 0 failed``; their sign-off steps on the
2.0 sources read SIGNOFF PARTIAL with bench, coverage and mutants open under
the rows of ``signoff/pending``.

DRC over the whole die of the trimmed layout, as in run r35: the ten
recorded seeds (``make drc-draws``) and sign-off's own draw all passed, 83
windows stayed unread, and ``make drc-unread`` ran the flow's deck on them::

    PASS drc unread windows: the deck ran on all 83 windows that no draw read, and every marker inside them is of a rule that the read windows also show (14 such rules)

``signoff run signoff/pgen_1250.toml --release -j 12`` on the trimmed layout
read ``SIGNOFF FAIL pgen_1250 (not signed off): 26 passed; failed: bench,
coverage, mutants, gatesim``, as in run r35.
