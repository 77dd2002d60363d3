r33: sign-off of release 2.0
============================

``signoff run signoff/pgen_1250.toml -j 14`` on the layout of run r32, with the tree of commit 774a128,
(attempt 5, routed DEF SHA-256 in the lane table) first read SIGNOFF FAIL:
25 checks passed, and bench, coverage, mutants, gatesim and record failed.
The record check wanted rows of its own. The bench failures are two runs of
the locked bench that miss their own scenario checks at 0.8 ns; coverage
and mutants stop on the first of them, and gatesim repeats them at gate
level. With those items listed in ``signoff/pending``, the run again with
``--record -j 12`` read (17 minutes)::

    PASS  frozen       4 of 4 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 281 s
    OPEN  coverage     1 of 2 items passed, 546 s
    OPEN  mutants      0 of 1 items passed, 632 s
    OPEN  bench        15 of 17 items passed, 746 s
        fail run/test=tables: BENCH FAIL, after: ERROR at 18053.700 ns, core cycle 22567, now 8000:
             scenario: no frame marker was output with MARKER_LOW set
        fail run/test=rst_core: BENCH FAIL, after: ERROR at 5451.913 ns, core cycle 6815, now 0:
             scenario: the lanes were not busy when the core reset stopped the time base
    OPEN  gatesim      20 of 24 items passed, 799 s
    PASS  drc          3 of 3 items passed, 799 s
    PASS  power        5 of 5 items passed, 889 s
    PASS  rtl          7 of 7 items passed, 963 s
    PASS  ir           2 of 2 items passed, 976 s
    SIGNOFF OPEN pgen_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

and wrote the 21 recorded figures of ``pgen_1250`` into ``runs/signoff.csv``.

The two bench runs
------------------

Both runs check every sample against the model and find no mismatch
(22,415 samples in ``tables``, 12,178 in ``rst_core``); what fails is each
run's check that its scenario happened. The bench binary that sign-off
built was run again by hand with other clock periods: both runs pass at
0.8888, 0.888, 0.887, 0.89, 0.9 and 1.0 ns and fail at 0.86, 0.84, 0.82 and
0.8 ns. Reading the bench: the register accesses run on ``clk_cfg`` and the
stream on ``clk_seq``, whose periods stay, so at 0.8 ns they span more core
cycles; ``tables`` then schedules its marker past the time base count of
8000 at which it ends, and the short core reset of ``rst_core``, applied a
time in ns after its commands, finds the lanes idle. This reading was not
traced in a simulation: a build of an instrumented copy of the bench was
stopped after 40 minutes of compilation. The bench is locked and stays as it
is, so the items stand in ``signoff/pending``.

Figures
-------

==================================  ==========================================
setup at SS                         +23.2 ps (``g_engine[10]`` period), lanes
                                    +16.0 ps (``dac_q[13]``)
hold                                +34.0 ps registers at SS, +14.6 ps lanes at
                                    SS, +2.9 ps at FF in func and shift
                                    (``u_regs.tbl_gen_wdata[31]`` to the voice
                                    0 SRAM's ``wd_in[31]``)
clk_core skew, port skew            14.7 ps, 4.7 ps (own check: 16.1 ps over
                                    9,774 sinks, insertion 242.1 ps)
IR drop                             1.82% VDD, 1.20% VSS
power at TT                         55.8 mW (macros 41.8, clock 3.7,
                                    registers 6.0, logic 4.3)
cells                               58,189 synthesized, 69,667 placed
frozen against 1.3                  0 changes of ports, pins, pin order, outline
equivalence                         every register and output proved, 191 s
DRC                                 0 beyond the stock rules in the draw of
                                    seed 1
==================================  ==========================================

Own checks (``make own-checks``)::

    PASS scan shift: 8 chains of 1615 1616 1616 1615 1616 1616 106 87 flops ...
    PASS four state: 72 output bits known in 4000 samples over 2000 clk_core cycles after the resets
    PASS utilization: 61.3 % after the flow (13_final.def), 77.6 % with its decap, 57.6 % at the
         scan-inserted netlist (8_scan_stitch.def), planned 56 %, decap on 50.0 % of the free row area
    PASS vt share: SLVT 7.0 % of 69667 cells (at most 28 %; L 64817, SL 4850)
    PASS clock tree: clk_core skew 16.1 ps (at most 30; ...), insertion 242.1 ps (at most 350)
    FAIL lane table: 2 offsets outside +-12 ps, such as dac_q[0] rise early -12.4 ps at SS; ... largest 12.4 ps
    PASS spares: 38 clusters, 722 spare cells (1.04 % of standard cells), ..., farthest cell 22.0 um (limit 25)
    PASS release 1.0 ... 1.3: make rebuilds the routed DEF byte for byte (a2b5239d8b84, 1f13167c9139,
         4645d7f74b4b, 22ce84d15255)

``make readback`` read the views within 0.5 ps at SS, 0.4 ps at TT and
0.3 ps at FF. ``make power-breakdown`` wrote ``doc/power_breakdown.rst`` from
this run and from release 1.3's whole sign-off of run r30. The release bars
(``--release``) were not run, since nothing may be open for them.
