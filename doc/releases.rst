Release history
===============

Ylivieska-PGEN has had six releases, all built from this tree. Releases 1.0
to 1.3 run ``clk_core`` and ``clk_fwd`` at 1.125 GHz (0.8888 ns) and share the
outline, pins and floorplan of the RTL freeze. Release 2.0 is the 1.25 GHz
speed grade on the outline and pins of release 1.3. Release 3.0, which
``make`` builds by default, is the function of release 1.3 with two fixes in
the voices, at 1.125 GHz in a compact outline. Each release has its own
sign-off configuration, and ``make signoff RELEASE=x`` rebuilds it.

=======  ===========================  ==============================  ==================  ==================================  ==============
release  change                       sign-off configuration          flow folder         sign-off result                     run, commit
=======  ===========================  ==============================  ==================  ==================================  ==============
3.0      compact outline, voice       ``signoff/pgen_compact.toml``   ``build/flow-3.0``  SIGNOFF PASS, release bars pass     r41, b746a87
         fixes
2.0      1.25 GHz speed grade         ``signoff/pgen_1250.toml``      ``build/flow-2.0``  SIGNOFF PASS, release bars pass     r39, 8d207e3
1.3      metal-only fix of two        ``signoff/pgen_marker.toml``    ``build/flow-1.2``  SIGNOFF OPEN, equiv alone           r30, f4fc43f
         register fields
1.2      spare cells and decap        ``signoff/pgen_spares.toml``    ``build/flow-1.2``  SIGNOFF PASS, release bars pass     r26, 00cbe0f
1.1      lane window ECO              ``signoff/pgen_eco.toml``       ``build/flow``      SIGNOFF PASS, release bars pass     r22, afa68f9
1.0      first release                ``signoff/pgen.toml``           ``build/flow``      SIGNOFF PASS, release bars pass     r19, 817e804
=======  ===========================  ==============================  ==================  ==================================  ==============

The own checks ``release 1.0`` to ``release 3.0`` rebuild the routed DEFs
byte for byte against ``doc/release_1.0.sha256`` to
``doc/release_3.0.sha256`` in every ``make signoff``; 2.0's sum begins
9c1d32446c17 (run r39) and 3.0's 70f6c6ce6e72 (run r41). The tree's RTL and
bench are those of release 3.0. Releases 1.3 and 2.0 are built from a copy
with the voice fixes of ``eco/voice_fixes_*.patch`` reversed
(``make base-2.0``), and releases 1.0 to 1.2 from a copy with the marker fix
of 1.3 reversed as well (``make base``). Run r30 read sums that
begin a2b5239d for 1.0, 1f13167c for 1.1, 4645d7f7 for 1.2 and 22ce84d15255
for 1.3. The views, read-back, routed picture and lane table of an older
release go to folders and names of their own, such as ``build/views-1.0``.
``make signoff RELEASE=1.1`` and ``RELEASE=1.0`` passed in the clean checkout
of run r26 after the release 1.2 runs (run r27), and run r30 signed off every
release from clean checkouts at commit f4fc43f.

Release 3.0
-----------

Release 3.0 puts the function of release 1.3, at 1.125 GHz, into an outline
of 18,990 um2, 21.9% under the 24,328 um2 of releases 1.0 to 2.0, and mends
two faults of the voices that every earlier release has:

* A template access waited until the voice had no pulse playing and no event
  pending. An event that the queue released while the time base was stopped
  never issues, so a template load before start waited without bound. The
  access is now made in the first cycle in which the voice plays no pulse
  and starts none, and a pending event plays the new word.
* At x_I = x_Q = g_I = g_Q = -2048 the voice's y_Q is 8192, which the 14-bit
  voice output wrapped to -8192, so the pulse came out negated. The voice
  output is 15 bits, and the summation's first adder stage 16 bits.

The locked testbench plays both cases (runs ``stopped_preset`` and
``sametime``), which fail on the RTL of the earlier releases and pass on the
tree's (run r41). The ports, registers and ID (0x50470014) are those of
release 1.3, so software cannot tell 3.0 from 1.3 by ``REVISION``.

The layout is new, from the synthesis of the tree's RTL into
``build/synth-3.0`` and the stages of release 1.2 in ``build/flow-3.0``:

* The core is 2250 sites by 543 rows, chosen from five outlines taken
  through global routing (run r40); the specification derives it. The voice
  channels are 12 um, the narrow-channel blockage applies below 10 um, and
  the FIFO stands 12 um inside the west edge.
* The pins are placed again on the new edges in the order and on the layers
  of release 1.3 (``scripts/pin_places.py --relative``); sign-off's frozen
  check keeps ports and pin order against the 1.3 layout.
* The lane clock's net is kept out of the clock tree, so that one buffer
  drives the 29 launch registers and the clk_fwd gate. The data lanes leave
  through BUFx4f SLVT port buffers, and ``dac_marker`` and ``clk_fwd``
  through BUFx5 SLVT, the marker's by the lane trim stage. The clk_fwd gate
  is ICGx1 SLVT (runs r40, r41).
* The hold trim stage puts a BUFx4f LVT in front of every load of a net of
  the register port's write data that has a load under 16 ps of hold at FF:
  six cells (run r41).
* The clk_seq scan chain ends on ``u_fifo.u_write.ready_q``, which the reset
  clears through logic, since that domain has no register that synthesis
  maps with its reset (run r41).
* The clock tree aims at 20 ps of skew, and decap takes half the free rows,
  as in release 2.0. IR stays under 2.0%, so no strap is added below M8.

Release 3.0 is signed off from a clean checkout of b746a87 (run r41):
``make signoff`` reads SIGNOFF PASS pgen_compact (30 passed) with every own
check passing, releases 1.0 to 3.0 rebuilt byte for byte (3.0's sum begins
70f6c6ce6e72), and ``signoff run signoff/pgen_compact.toml --release``
passes. The first clean checkout (122eb3e) had read SIGNOFF PASS but failed
the own four-state check on ``scan_out[6]``, which the chain end above
mends. The README's table (section Release 3.0) gives its figures against
the limits. DRC covers the whole die of 3.0: four sign-off drc draws (the
whole sign-off's and seeds 78, 50 and 54) read 110 of the 208 windows with
no violation, and the flow's deck on the other 98 finds only markers of the
14 rules that the read windows show too (run r42).

=============================  ======================  ======================
figure                         first layout            release 3.0
                               (r40, b74b7cd)          (r41, b746a87)
=============================  ======================  ======================
RTL                            that of 1.3             voice fixes
synthesized cells              57,004                  57,147
setup at SS, lanes             +14.8 ps                +15.2 ps
hold at FF                     +13.8 ps                +12.5 ps
lanes, SS and FF               within 11.9 ps          within 11.7 ps
static IR drop                 1.67%                   1.66%
power at TT                    50.3 mW                 50.5 mW
sign-off                       FAIL on record alone    PASS, release bars pass
=============================  ======================  ======================

Release 3.0 leaves these weak points:

* ``dac_marker`` keeps 0.3 ps of the 12 ps own target at SS.
* Detailed routing takes up to 18 ps of hold from the write data into the
  SRAMs, so hold at FF rests on the hold trim's cells.
* ``REVISION`` reads 1 as in release 1.3.
* Mutant 1's proof ran out in every run of r41, so the default draw read
  93.3%, over the specification's 85%.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz speed grade. ``clk_core`` and ``clk_fwd`` run at
0.8 ns, and the DAC PHY takes 1.25 GS/s. Everything else is as in release
1.3: the function and registers (ID 0x50470014, ``CTRL.MARKER_LOW``
included), the 11-cycle latency and each port's cycle timing, the outline,
pins and pin order, ``clk_seq``, ``clk_cfg`` and scan shift. It is a new
synthesis and layout of release 1.3's RTL, which needed no change (run r31).
The release is made of these parts:

* ``constraints/speed_1250`` sets the clocks at 0.8 ns, bounds the crossings
  to 0.8 ns and puts the clk_core scan ports at 30% of it, and
  ``design_1250.json`` is the grade's design file. Releases 1.0 to 1.3 read
  what they read before, and their DEFs keep their sums.
* ``signoff/pgen_1250.toml`` includes the locked
  ``signoff/pgen_1250.limits.toml``. Its ``[frozen]`` table against the 1.3
  routed DEF keeps ports, pins, pin order and outline.
* ``make RELEASE=2.0``, the default, synthesizes at 0.8 ns into
  ``build/synth-2.0`` and runs the stages of release 1.2 in
  ``build/flow-2.0``. The core is the 2556 x 617 site core of 1.3, every pin
  is placed where 1.3 has it (``scripts/pin_places.py``), the clock tree
  target is 20 ps, and decap fills half the free rows, so that the rest stays
  for hold buffers and later fixes. The lane cells are those of 1.3 (runs
  r32, r33).
* The lane trim ECO (``eco/lane_trim.tcl``, make stage ``lane_trim``,
  ``make lane-trim``) runs on the routed database. It gives ``dac_q[0]``'s
  port buffer the BUFx4f LVT cell of the same outline and reroutes its two
  nets. The legalizer had put
  that buffer 0.43 um nearer its pin than the others, and the lane 0.4 ps
  outside the release's own bound (run r35).
* The hold trim ECO (``eco/hold_trim.tcl``, make stage ``hold_trim``,
  ``make hold-trim``) follows it and puts one BUFx2 LVT in front of the loads
  that the routed layout leaves under 10 ps of hold, a cell for each net.
  These are the write data of four bits into the SRAMs of voices 0 and 1,
  which detailed routing had left at 2.9 ps at FF. The resizer's own hold
  repair wanted 152 buffers and was dropped (run r36).

``make endpoint-classes`` lists every endpoint with negative setup slack by
class and pin kind, at a stage (``CLASS_STAGE``) and speed grade
(``CLASS_SPEED``). On the 1.2 placement of the 1.3 netlist at 0.8 ns, 402
clk_core register endpoints failed, beside the 29 lanes, which fail there
because the clock is ideal. Synthesis and placement at 0.8 ns left only the
lanes (run r31).

=============================  ======================  ======================  ======================
figure                         before the trims        after the lane trim     after the hold trim
                               (r33, 774a128)          (r35, 5c9733d)          (r36, 7f67fdd)
=============================  ======================  ======================  ======================
lanes at SS                    -12.4 to +11.0 ps       -11.9 to +11.0 ps       -11.9 to +11.0 ps
own lane table check           fail, 12.4 ps           pass, 11.9 ps           pass, 11.9 ps
setup at SS, lanes             +23.2 ps, +16.0 ps      +23.2 ps, +16.0 ps      +23.2 ps, +16.0 ps
hold at FF, func and shift     +2.9 ps                 +2.9 ps                 +7.0 ps
placed cells                   69,667                  69,667                  69,671
sign-off                       OPEN, 25 passed         OPEN, 26 passed         OPEN, 26 passed
=============================  ======================  ======================  ======================

The README's table (section Release 2.0) gives the figures of run r36
against the limits.

Release 2.0 is signed off from a clean checkout of 8d207e3 (run r39):
``make signoff`` reads SIGNOFF PASS pgen_1250 with 30 checks passed and every
own check passing, and ``signoff run signoff/pgen_1250.toml --release``
passes. The bench of ``tb/`` now places its scenario steps in core cycles
(below). Coverage is 99.1% of lines and 98.7% of branches, and the mutant
draws read 93.3% and 95%, over the specification's 85% and 70%; mutant 1's
proof ran out beside other work in both runs (run r38). The older
configurations' function checks pass with the new bench (run r39).

Before that, ``signoff run signoff/pgen_1250.toml`` read SIGNOFF OPEN in run
r36, and before the lane and hold trims in run r33 and,
from a clean checkout of 652f9db, in run r34. Every check of the layout
passes, equivalence with the synthesized RTL included. Two runs of the
bench as it was locked before run r39, ``tables`` and ``rst_core``, fail their own scenario checks at
0.8 ns, with every sample equal to the model's. The same binary passes both
at 0.887 ns and longer and fails them at 0.86 ns and shorter (run r33). A
copy of the bench that printed its steps showed why (run r35). The register
accesses, stream words and resets of these runs are timed in ns on
``clk_cfg`` and ``clk_seq``, whose periods stay, so at 0.8 ns they span 11%
more core cycles.

=====================================  ===============  ===============
step (time base)                       0.8 ns           0.8888 ns
=====================================  ===============  ===============
``tables``: MARK word sent, for        7448, 8348       7069, 7969
``tables``: run ends                   8000             8000
``rst_core``: short reset falls        1716             1696
``rst_core``: lanes go idle            1702             1702
=====================================  ===============  ===============

The design's part in that schedule is the register port's latency, two-flop
synchronizers each way, which keeps its cycle timing. The gate-level runs of
the same two tests fail alike, and coverage and mutants are not measured
while a run fails. These are rows of ``signoff/pending``. The fix belongs in
the bench, which would have to schedule the marker and the reset in core
cycles, and the bench is locked. The release bars (``--release``) allow
nothing open. They read SIGNOFF FAIL on the same four checks, bench,
coverage, mutants and gatesim, and pass the other 26 (runs r35, r36). Every
own check passes, the lane table included (runs r35, r36).

Run r37 tried that fix as a patch, which the bench of ``tb/`` now holds (run
r39). It places the MARK word of
``tables``, the short core reset of ``rst_core`` and the counter reads of
``sametime`` in core cycles or after a state that the bench observes, starts
the template loads of ``tables`` earlier and shortens the short stream reset
of ``rst_seq`` to 2.0 ns. Every run passes on
the RTL at 0.70, 0.75, 0.8, 0.8888 and 1.0 ns, on the netlists of 2.0 at 0.8
ns and of 1.3 at 0.8888 ns, and on the RTL of releases 1.0 to 1.2. Coverage
is 99.1% of lines and 98.7% of branches. The default mutant draw caught
96.7% at 0.8888 ns and 93.3% at 0.8 ns in run r37. Run r38 found that the
load of the machine, not the bench, decided the one extra survivor at 0.8 ns:
with the measuring cases run alone, the default draw catches 96.7% at both
periods, and the control draw 95% at both.

From a clean checkout of 7f67fdd, ``make signoff`` read SIGNOFF OPEN with 25
passed, the lock check not applicable where the locked files cannot be
found, and every own check passed (run r36). ``.ci/run`` gave 16 passed in
two fresh clones in runs r34 and r36, with the lock check passing where the
locked files are found. DRC over the whole die of the trimmed layout passed
in the eleven draws, and the flow's deck ran on the 83 windows that no draw
reads and found no marker of a rule that the read windows lack (runs r35,
r36). The views of the trimmed layout read back under a top with two copies
within 0.5 ps of flat timing at SS, 0.4 ps at TT and 0.3 ps at FF, once the
reference arrival and common-path credit are counted (runs r35, r36). The
power breakdown gives the power by part for 1.3 and 2.0. The memories'
stated figures rise with the access rate, and most of the increase is
theirs.

Release 2.0 leaves these weak points:

* The lanes meet the own bound of 12 ps with 0.1 ps to spare on
  ``dac_marker`` at SS. ``dac_q[0]``'s LVT port buffer, which the lane trim
  chose, moves that lane 2.7 ps at SS and hardly at FF, so it tracks the
  corners less closely than the others (run r35).
* Hold at FF is 7.0 ps on the register port's write data into voice 3's SRAM
  (``u_regs.tbl_gen_wdata[31]`` to ``wd_in[31]``), in both modes, after the
  hold trim. Before it, hold was 2.9 ps into voices 0 and 1 (run r35). The
  flow's extraction read 8.8 ps, against the trim's aim of 10 ps, because
  the trim's cells took load off the nets that voices 2 and 3 and the tap
  SRAM stay on (run r36).
* The bench passes every run at 0.8 ns but still takes the template loads of
  ``tables`` in ns, so they pass their bound of 6000 cycles only down to
  about 0.68 ns (run r37).
* Sign-off's proof that sets the equivalent mutant 1 aside needs about 19 s
  of its 20 s of processor time, so the default draw reads 96.7% on a quiet
  machine and 93.3% beside other work, with the same RTL and bench (runs
  r37, r38, r39).

Release 1.3
-----------

Release 1.3 adds two fields to release 1.2 by a metal-only fix, as a block
gets one after its base layers are made. ``CTRL[1]`` (``MARKER_LOW``) inverts
``dac_marker``, so that a PHY that takes an active-low marker can be served
by either copy of the block with the same masks. ``ID[7:4]`` (``REVISION``)
reads 1, so that software can tell the releases apart. The interface
document gives their behaviour (sections Output lanes and Registers).

The RTL and bench of release 1.3 carry the fix, and ``make`` rebuilds the
1.0, 1.1 and 1.2 layouts byte for byte from a copy of the sources with the
fix reversed. The change is made by these parts:

* ``eco/marker_low_rtl.patch`` and ``eco/marker_low_bench.patch`` are kept as
  the record of the fix. ``make base`` applies them in reverse to a copy
  under ``build/release-1.2`` with a design file of its own, which the
  configurations of releases 1.0 to 1.2 name and from which their synthesis
  reads. The bench patch changes only the expected ID and the expected
  marker, and adds the cases of the design review's rows E1 to E3. The model
  needs no change. ``make synth-1.3`` synthesizes the RTL of release 1.3,
  the copy of ``make base-2.0``, into ``build/synth-1.3``.
* ``eco/marker_low.tcl`` (``make marker-eco``) is a stage on the routed
  database of 1.2. It finds the nets it reads by their function over
  RTL-named registers (``scripts/eco_nets.py``), takes nine free spares of
  grid clusters 08, 13 and 16, inserts the spare flop into clk_core chain 0,
  and routes only the 26 changed nets, on M2 to M4, without destroying any
  wire. No cell is added, removed, resized or moved, fill and decap included.
* ``signoff/pgen_marker.toml`` takes the same locked limits, the design
  file of ``make base-2.0`` and the synthesized netlist of that RTL. Its
  ``[frozen]`` table against the 1.2 routed DEF keeps ports, pins, pin
  order, outline, placement, clock tree and base layers.

The masks that change are V1, M2, V2, M3, V3 and M4. M1, M5 to M9 and every
layer below them are those of release 1.2 (``make own-metal-fix``, run r28).
The specification's section Release 1.3 metal fix lists the cells and why
each stands where it does. Run r28 records the seven attempts, among them
the first, which destroyed the changed nets' wires and changed every mask up
to M7, and two that used a cluster's only XOR2 or AO22 and left cells out of
that kind's reach.

=================================  =====================  ==========================
figure                             release 1.2 (r26)      release 1.3 (r30)
=================================  =====================  ==========================
setup at SS, lanes                 +41.8 ps, +15.8 ps     +41.8 ps, +15.8 ps
hold at SS and FF                  +15.8 ps, +16.4 ps     +15.8 ps, +16.4 ps
lanes to clk_fwd at SS             -11.3 to +11.1 ps      -11.3 to +11.1 ps
lanes to clk_fwd at FF             -5.1 to +9.9 ps        -5.1 to +9.9 ps
clk_core skew, insertion           21.1 ps, 227.7 ps      21.1 ps, 227.7 ps
static IR drop VDD, VSS            1.69%, 1.12%           1.69%, 1.12%
power at TT, workload              50.15 mW               50.15 mW
spare cells free, reach per kind   722, 22.0 um           713, 22.0 um
scan chains                        8, chain 0 of 1,615    8, chain 0 of 1,616
masks changed from 1.2             none                   V1 M2 V2 M3 V3 M4
nets with changed wiring           none                   26 (8 new, 18 rewired)
=================================  =====================  ==========================

Sign-off's frozen check against the 1.2 routed DEF found 0 changes of ports,
pins, pin order, outline, placement, clock tree and base layers, and 0 cells
added, removed, resized or moved, with 26 nets rerouted (runs r29, r30).

Release 1.3 is not signed off. Run r28 made the fix, and run r29 ran its
sign-off at commit 113e6e0 in a build folder that held earlier results. From
the clean rebuild of the layouts, views and GDS from a clean checkout (run
r30, commit f4fc43f), ``signoff run signoff/pgen_marker.toml`` passes 28 checks,
the bench's new cases, gatesim, rtl, frozen, drc and lvs among them, and
every own check passes. The equiv check leaves 152 registers undecided. They
are the product registers of the voices' 12 x 12 multipliers, which the fix
keeps as synthesis mapped them for 1.2, while the resynthesis of the patched
RTL maps them otherwise (a one-line change of the ID alone does). A longer
time-out (patience 8) did not decide them. The run therefore reads SIGNOFF
OPEN with the row in ``signoff/pending``, and ``make own-undecided`` proves
the 152 registers equal cone by cone (19 s). Tried again in run r35, the
equiv check left the same 152 registers undecided in 1,870 s, and the own
check proved them in 25 s. The release bars allow nothing open and were not
run. For release 1.3, ``make own-checks`` adds the nets, masks and spares of
the fix (``metal-fix``) and the registers that the equiv check leaves
undecided (``undecided``).

Release 1.3 closed the marker polarity and the revision field by a
metal-only fix of nine spares, with masks V1 to M4 changed. The spare and
scan checks were taught its used spares and its scan insertion, the bench
gained its cases, and release 1.2 was rebuilt byte for byte beside it (runs
r28, r29). It leaves these weak points:

* After the fix, XOR2 and AO22, one per cluster, are the only ones in reach
  of some cells in every cluster but one, so a later fix may have to build
  those functions from other gates (run r28).
* The bench bounds the edge at which a CTRL write sets MARKER_LOW only by the
  access's window of about 23 ns, and applies no CTRL write across a core or
  register port reset.

Targets and results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs r23 to r26 implemented and signed off release 1.2, whose layout 1.3
keeps, and run r25 drew DRC over its die. The table gives each figure with
the run and commit that measured it.

===================================  ================  =============================  ====================
target                               limit             measured (release 1.3)         run, commit
===================================  ================  =============================  ====================
setup at SS, 1.125 GHz, 5% OCV       >= 0              +41.8 ps, lanes +15.8 ps       r30, f4fc43f
hold at SS and FF                    >= 0              +15.8 ps SS, +16.4 ps FF       r30, f4fc43f
lanes to clk_fwd at SS and FF        within +-35 ps    within 11.3 ps, 29 lanes       r30, f4fc43f
lanes to clk_fwd, own target         within +-12 ps    -11.3 to +11.1 ps SS,          r30, f4fc43f
                                                       -5.1 to +9.9 ps FF
clk_core skew at SS                  <= 80 ps          21.1 ps                        r30, f4fc43f
clk_core insertion delay at SS       <= 350 ps         227.7 ps                       r30, f4fc43f
SLVT share of cells, spares counted  <= 28%            5.2% of 66,753                 r30, f4fc43f
static IR drop per rail              <= 2.5%           1.69% VDD, 1.12% VSS (est.)    r30, f4fc43f
starting utilization                 56%               56.9% at the scan netlist      r30, f4fc43f
utilization after the flow           none              60.1%, 90.7% with decap        r30, f4fc43f
spare cells, nearest free of a kind  <= 25 um          38 clusters, 713 free,         r30, f4fc43f
                                                       22.0 um at most
decap, share of the free row area    >= 25%            90.8% (7,031 um2)              r30, f4fc43f
placed instances                     about 66,000      66,753 (56,960 synthesized)    r30, f4fc43f
outline aspect                       1.2 : 1           170.910 / 142.344 = 1.20       r30, f4fc43f
die area, outline fixed at freeze    <= 24,329 um2     24,328 um2                     r30, f4fc43f
ports, pins and outline of 1.1/1.2   unchanged         0 changes (frozen)             r30, f4fc43f
metal fix, base layers of 1.2        kept              0 changes, 0 cells changed     r30, f4fc43f
metal fix, spare cells used          < 15              9 of 722, clusters 08 13 16    r28, 3d5f2bc
metal fix, nets with changed wiring  none protected    26 (8 new, 18 rewired)         r28, 3d5f2bc
metal fix, masks changed from 1.2    up to M4          V1 M2 V2 M3 V3 M4              r28, 3d5f2bc
equivalence with the patched RTL     proved            rtl pass; equiv open on 152    r30, f4fc43f
                                                       registers, proved by
                                                       own-undecided
metal-only trial on the spares       base layers kept  0 cells changed, 5 nets        r24, 5ccb920
scan shift through every chain       pass              8 chains, 75 spare flops off,  r30, f4fc43f
                                                       1 inserted
issue-to-pin latency                 <= 12 cycles      11 cycles (by design)          r11, ba7777e
rated workload, events per kcycle    >= 250            250, 0 late                    r30, f4fc43f
line and branch coverage             >= 90%            98.4%, 97.2%                   r30, f4fc43f
mutants caught, default draw         >= 85%            96.7%, control 95%             r30, f4fc43f
mutants caught, draws 2 and 3        >= 85%            93.3%, 100%; control 100, 90%  r17, b4de638
DRC beyond a stock block             0                 0 in the draw of r30 on 1.3;   r30, f4fc43f
                                                       1.2: 0 in 11 draws, own deck   r25, 00cbe0f
                                                       on the other 80
LVS                                  pass              pass (metal traced)            r30, f4fc43f
power at TT, workload                none              50.2 mW (estimate, no decap)   r30, f4fc43f
views read back, two copies          within a few ps   0.6 ps after known terms       r29, 113e6e0
older releases rebuilt               byte for byte     1.0 a2b5239d, 1.1 1f13167c,    r30, f4fc43f
                                                       1.2 4645d7f7
===================================  ================  =============================  ====================

Release 1.2
-----------

Release 1.2 gets the block ready for late fixes in metal and quiets its
supplies. It is a new layout of the frozen netlist, in its own flow folder,
on the outline, pins and floorplan of releases 1.0 and 1.1. It adds these:

* Spare cells. 38 clusters of 19 LVT cells (inverters, buffers, NAND2, NOR2,
  AOI and OAI gates, XOR2, an AO22 for a mux, two SDFHx1 scan flops and the
  ties of every input) are placed after the stitched global placement on a
  staggered 23 um grid, in the rows that the grid leaves out of reach, and
  beside the output launch, the register port and the stream FIFO. No
  standard cell is more than 22.0 um from a cluster. The spare flops hang on
  the clock tree of their cluster's domain and stay off the scan chains.
* Decap. The kit's decap cells fill every free gap that one fits, placed
  after the last placement change and before detailed routing, rows near the
  top of the clock tree, the output launch and the voices first. Plain fill
  takes the rest.
* The lane cells that the ECO of release 1.1 chose are placed by the flow,
  with the clk_fwd branch slowed by about 1.5 ps to centre the lanes on the
  new layout, and slew is repaired once more after hold repair.

Folding the lane cells into the flow, rather than running the 1.1 ECO on the
new database, places, repairs and routes them once, and the ECO's placement
step would have had to move decap (run r23). A scripted metal-only trial
(``make metal-trial``) put an inverter pair of one cluster into a net by
reconnection alone and passed sign-off's frozen check with base layers kept
(run r24). The trial has its own configuration,
``signoff/pgen_metal_trial.toml``.

Sign-off configuration ``signoff/pgen_spares.toml`` takes the same locked
limits. Its ``[frozen]`` table against the routed DEF of release 1.1 keeps
ports, pins, pin order and outline (0 changes in each). Logic is not kept,
because timing repair restructures gates otherwise in a new layout (3,452
changes against 1.1). Against its own layout without spares, the check reads
the tied spare gates as no change but the 76 spare flops as added registers,
and the equiv check proves the function (run r23).

Release 1.2 was signed off from a clean checkout of commit 00cbe0f (run
r26). ``make signoff`` rebuilt the layouts of all three releases, the GDS and
the views, and ``signoff run signoff/pgen_spares.toml`` gave SIGNOFF PASS at
level ``pgen`` in modes ``func`` and ``shift`` at SS, TT and FF, with every
own check passing. The release bars (``--release``) passed on the same
layout. Later commits add records and documents, the DRC window check's
reading of one rule name, and folders of their own for the views of the
older releases, and none of them changes the release 1.2 build.

=================================  =====================  ========================
figure                             release 1.1 (r22)      release 1.2 (r23)
=================================  =====================  ========================
lanes to clk_fwd at SS             -11.7 to +11.4 ps      -11.3 to +11.1 ps
lanes to clk_fwd at FF             -7.9 to +8.3 ps        -5.1 to +9.9 ps
setup at SS, register to register  +27.7 ps               +41.8 ps
hold at SS and FF                  +15.4 ps, +13.9 ps     +15.8 ps, +16.4 ps
cells (SLVT share)                 66,300 (8.1%)          66,753 (5.2%)
utilization after the flow         59.7%                  60.1%, 90.7% with decap
spare cells                        none                   722 in 38 clusters, 1.1%
decap                              none                   38,128 cells, 7,031 um2
decap share of free rows, core     none                   90.8%, 30.6%
decap capacitance, leakage at TT   none                   111 pF, 0.46 uW
power at TT, workload              49.9 mW                50.2 mW (no decap in it)
=================================  =====================  ========================

Decap draws only on M1, below the signal layers, so it takes no routing
resource. The global route had no overflow at 40% or at 90.8%. The circuit
simulator reads a decap cell's leakage at about 1/150 of an INVx1
(``make decap-cells``, which reads leakage and capacitance of the layout's
decap from the kit's cell netlists). The Liberty files hold no decap cell, so
sign-off's power leaves it out.

Release 1.2 closed the spare clusters with their own check of types, ties,
clocks and reach, decap before detailed routing, the lane window held at
12 ps on a new layout, a metal-only trial on the spares, and the older
releases rebuilt byte for byte with a sum check each (runs r23, r24). Its
DRC was drawn over the whole die. Eleven sign-off drc draws read 190 of the
270 windows with no violation, and the flow's deck passes on the other 80
(run r25). It leaves these weak points:

* The lanes meet their target of 12 ps with 0.7 ps to spare at SS (run r23).
* Mutant 1 of the default draw, which no test can catch, is read as survived
  or as equivalent by turns, because sign-off's proof of it nearly fills its
  20 s limit (run r23).
* The power figure holds no decap, whose leakage comes from the circuit
  simulator instead, with a method that reads an INVx1 at 0.56 to 0.84 of
  its Liberty leakage.
* No fix has yet moved a spare flop's clock between trees.
* Mutant 20 of the default draw is proved only with the original's unknowns
  taken as any value.

Release 1.1
-----------

Release 1.1 narrows the lanes of release 1.0, which lay within 17.4 ps of
``clk_fwd`` at SS (run r19), to the release's own target of 12 ps at SS and
FF. The lane window ECO (``eco/lane_window.tcl``, ``make lane-eco``) runs on
the released routed database of 1.0, whose flow and settings it leaves
unchanged. It took the lanes at SS from -15.9 to +17.4 ps to -11.7 to
+11.4 ps (run r20, commit 13c7aea). Sign-off configuration
``signoff/pgen_eco.toml`` holds its own frozen table against the layout of
1.0. ``RELEASE=1.1`` selects the ECO on the routed layout of release 1.0.

Release 1.1 was signed off from a clean checkout of commit afa68f9 (run r22).
``make signoff`` built both layouts, SIGNOFF PASS of ``pgen_eco`` was read
with every own check passing, and the 1.0 DEF was rebuilt byte for byte. The
release bars passed on the same routed DEF at commit aeb02a5 (run r22). The
figures of release 1.1 are in the table of section Release 1.2.

Release 1.1 closed the lanes within 12 ps by an ECO with its own frozen table
(runs r20, r22), and DRC over the whole die of that layout (run r21). Eleven
sign-off drc draws read 189 of the 270 windows with no violation, and the
flow's deck on the other 81 finds only stock rules. Sign-off's drc draws
never reach the 58 windows over the SRAMs and along the west edge (runs r21,
r25). ``make drc-draws`` runs sign-off's drc check with the seeds of run
r21, each into ``build/drc``, and ``make drc-unread`` runs the flow's deck on
every window that none of them read.

Release 1.0
-----------

Release 1.0 is the first layout of the frozen RTL at 1.125 GHz.
``RELEASE=1.0`` selects the routed layout of the flow in ``build/flow`` and
signs it off with ``signoff/pgen.toml``. From a clean checkout of commit
817e804, ``make signoff`` and the release bars gave SIGNOFF PASS with the
routed DEF of runs r11 to r18, and the lanes lay within 17.4 ps of
``clk_fwd`` (run r19).

The planned size is that of the first synthesis at the lowest voice count of
4, about 57,000 synthesized cells and 66,000 placed instances. The 16 source
engines make up most of the cells (run r01).

The RTL was frozen at its state of commit 4d623bc, and the fix of release 1.3
is the only change made to it since. At 56% utilization of the
scan-inserted netlist (56,960 synthesized cells, 4 voices) the outline is:

=======  =====================  ======================
outline  width x height (um)    area (um2)
=======  =====================  ======================
die      142.344 x 170.910      24,328
core     138.024 x 166.590      22,993
=======  =====================  ======================

The limits hold the die area to at most 24,329 um2 from the freeze on. After
the freeze every RTL change needs a reason from a report, a review or a
failing test.

Release 1.0 met the outline goal and the release bars, showed the stream FIFO
flush under synchronizer skew (run r16) and classed the margins of the worst
paths (run r13). ``make unit-fifo-flush`` runs the stream FIFO's flush
with each synchronizer skewed, and ``make mutant-proofs`` proves the
surviving mutants in ``tests/mutants`` equivalent.
