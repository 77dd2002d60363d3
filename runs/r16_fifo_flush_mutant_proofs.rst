r16: stream FIFO flush under skew, and proofs of surviving mutants
==================================================================

Stream FIFO flush with a skewed synchronizer
--------------------------------------------

The block testbench drives the ports only, so it cannot delay one
synchronizer against another (review case S2). A unit testbench of the
stream FIFO (``tests/fifo_flush``) wires the two halves to the register file
model, the block's reset synchronizers and four pointer and stop-level
synchronizers, and can add one register after any one of them. ``clk_seq``
runs at 1.25 ns and ``clk_core`` at 0.8888 ns with a random offset. Each
flush is a stream reset, a core reset or both, at a random time and 20 to
120 ns wide, between random traffic that fills or empties the FIFO. A
scoreboard tags each accepted word with the flush that follows it, and the
run fails on a word delivered after its flush, a word lost or reordered, an
unknown word, ``seq_ready`` high while the write side sees a reset, a pointer
cleared while the other side runs, a side leaving CLEARED with a pointer away
from zero, or traffic that does not resume. It also fails if the delay did
not change the order of arrival in at least a quarter of the flushes.

``make unit-fifo-flush`` (commit 0e4b0c0) ran 15 runs of 100 flushes in 2 s,
and all passed:

==================  =============================================  ======  ========  =========
extra stage after   order seen                                     words   dropped   result
==================  =============================================  ======  ========  =========
none                same cycle                                     38,788  10,329    pass
write stop level    write pointer a cycle ahead, 143 of 300        38,788  10,329    pass
write pointer       stop level a cycle ahead, 137 of 300           42,735  8,516     pass
read stop level     read pointer a cycle ahead                     38,637  10,549    pass
read pointer        stop level a cycle ahead                       41,487  10,137    pass
==================  =============================================  ======  ========  =========

227 flushes began with the FIFO full and 365 with it empty. The skew does not
decide which words are dropped: each side sees both resets through its own
synchronizer and stops on the reset itself, before the other side's stop level
arrives, so the stop level orders only the pointer clears.

On scratch copies of the FIFO halves the bench failed where it should:

==============================================================  ===========  =====================================================
change                                                          runs failed  first error
==============================================================  ===========  =====================================================
``seq_ready`` not gated by the reset                            15 of 15     seq_ready is high while the write side sees a reset
write side resumes without waiting for the read side            12 of 15     one reset made the write side stop 2 times
read pointer not cleared by the flush                           15 of 15     the read side left CLEARED with the read pointer unknown
==============================================================  ===========  =====================================================

Three other changes pass, since the read side already stops on the reset: the
write pointer cleared at once on a reset (only the skew count fails, in 6 of
15 runs), the read side reading for a cycle after the stop level, and the read
side leaving CLEARED without seeing the write pointer at zero. Not checked: a
synchronizer whose bits of one Gray word settle in different cycles, resets
shorter than the 20 ns minimum, and a second reset before ``STATUS[2]`` shows
the FIFO idle, which the interface forbids.

Proofs of surviving mutants
---------------------------

Four mutants of sign-off's default draw survive the testbench and read as
changing no output. Their edits are patches in ``tests/mutants``, and
``make mutant-proofs`` proves each patched copy equal to the RTL in reset mode
(75 s on 4 threads):

=========  ===========================================  ==========================  ===================
mutant     edit                                         scope                       verdict
=========  ===========================================  ==========================  ===================
1          reset value of the queue's release flags     merge queue, inputs free    EQUIVALENT, 4 s
9          lane mask no longer held while stopped       whole block                 INCONCLUSIVE, 661 s
20         register file read enable tied to 1          stream FIFO with its model  EQUIVALENT, 3 s
107        late counter's clock gate enable tied to 1   whole block                 EQUIVALENT, 55 s
=========  ===========================================  ==========================  ===================

A unit's inputs are left free, so equivalence at its ports holds at the
block's ports. Whole-block attempts on mutants 1 and 20 ended INCONCLUSIVE
after 11 and 14 minutes. Mutant 20 is proved only with an unknown of the
original taken as any value: the register file model reads x in the cycle
after a cycle without a read, and the read side never uses that data, so no
simulation at the ports can tell the two apart. The target failed, as it
should, on mutant 9's patch with the output stage named as the unit
(NOT-EQUIVALENT in 1.2 s), on a patch that does not apply and on an empty
folder.

Mutant 9 does change the lanes. A voice starts when ``now + 12`` equals its
pending event's time whether the time base runs or not, and the mutant lets
the launch registers take the sum while stopped. Enabling a source with
START = 16 while stopped and then writing NOW = 4 plays its first pulse. A
scratch copy of the testbench with that sequence passed on the RTL and failed
on the mutant::

    MISMATCH at 3569.860 ns, core cycle 4020, sample 0 (now 000000): dac_i -487 dac_q 1218 marker 0, expected 0 0 0

The run ``stopped_preset`` of the testbench carries that sequence (run r17).
