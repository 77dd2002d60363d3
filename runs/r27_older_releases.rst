r27: sign-off of releases 1.1 and 1.0 beside release 1.2
========================================================

In the clean clone of run r26, after the sign-off of release 1.2, ``make
signoff RELEASE=1.1 SIGNOFF_CORES=8`` rebuilt the lane window ECO's views and
ran ``signoff/pgen_eco.toml`` and the own checks; it passed in 33 minutes::

    PASS  frozen       8 of 8 items passed, 222 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS clock tree: clk_core skew 21.4 ps (at most 80; 47.8 ps from early to late), insertion 214.7 ps (at most 350) over 9701 sinks at SS
    PASS lane table: 29 lanes within 11.7 ps of clk_fwd (target +-12 ps, window +-35 ps), SS and FF

The figures are those of run r22. ``make signoff RELEASE=1.0`` then gave
SIGNOFF PASS of ``signoff/pgen.toml`` (29 passed, frozen not applicable), but
two own checks failed::

    FAIL clock tree: 3 loaded nets have no parasitics in pgen_SS.spef, such as fwd_delay_0/Y u_out.u_fwd_gate.u_icg/GCLK fwd_delay_0/A
    FAIL lane table: 3 loaded nets have no parasitics in pgen_SS.spef, such as fwd_delay_0/Y u_out.u_fwd_gate.u_icg/GCLK fwd_delay_0/A

Both read the views' SPEF, and ``build/views`` still held the views of release
1.1: release 1.0's routed database is older than those files, so make took
them as up to date, and the 1.0 netlist has a delay buffer that 1.1 removed.
The views, read-back, routed picture and lane table of an older release now
go to folders and names of their own (``build/views-1.0``,
``build/readback-1.0``), and the lane table of an older release stays out of
``doc/``. Run again at commit 17a071f:

``make signoff RELEASE=1.0 SIGNOFF_CORES=12`` built the views of release 1.0 in
``build/views-1.0`` and passed in 20 minutes::

    PASS  slack        36 of 36 items passed, 212 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS clock tree: clk_core skew 21.4 ps (at most 80; 47.8 ps from early to late), insertion 214.7 ps (at most 350) over 9701 sinks at SS
    PASS lane table: 29 lanes within 17.4 ps of clk_fwd (target +-35 ps, window +-35 ps), SS and FF
    PASS release 1.0: make rebuilds the routed DEF of release 1.0 byte for byte (a2b5239d8b84)
    PASS release 1.1: make rebuilds the routed DEF of release 1.1 byte for byte (1f13167c9139)

The figures are those of run r19. ``RELEASE=1.1`` was not run again after the
change, since its views had been rebuilt in their own right in the first run.
