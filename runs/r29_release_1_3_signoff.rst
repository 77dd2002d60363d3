r29: sign-off of release 1.3
============================

``make signoff`` with ``RELEASE=1.3`` at commit 3ee9041 rebuilt the older
layouts, the views and the GDS of the fix and ran
``signoff/pgen_marker.toml`` and the own checks; after the own check
``undecided`` was added, the whole sign-off ran once more with ``--record`` at
commit 113e6e0 (38 and 35 minutes at ``-j 8`` and ``-j 10``). Neither run was
from a clean checkout: both ran in a build folder that already held the
patched sources, their synthesis and the GDS of release 1.2, which
``make signoff`` did not then build by itself; run r30 repeats the sign-off
from clean checkouts::

    PASS  frozen       7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 372 of 30332 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    ERROR equiv        5 of 6 items passed, 2063 s
        error registers: 152 of 9888 registers' next states are undecided: g_voice[0].u_voice.product_ii[10], ...
    SIGNOFF OPEN pgen_marker (not signed off): 28 passed; open: equiv

The first run failed equiv and record; the record check wanted rows of its
own, which the second run wrote into ``runs/signoff.csv``.

Equivalence
-----------

The equiv check compares the final netlist with the synthesized netlist of
the patched RTL (``build/synth-1.3``). Every output, clock, reset and macro
input and 9,736 registers are proved; the product registers of the voices
are not. Their next states are 12 x 12 multipliers in radix-4 digits. The fix
keeps the cells that synthesis chose for release 1.2, and the resynthesis
maps them otherwise: its cone of ``g_voice[0].u_voice.product_ii[12]`` has
the same 68 full adders but other partial-product gates (AO222 and OA222 in
place of AO332 and OA332). Synthesis is exact from run to run (the 1.2 RTL
gives its netlist byte for byte), but a one-line change of the ID alone
remaps the multipliers too, so no resynthesis of a patched RTL keeps them.

=========================  ==========  ============  ===========
attempt                    patience    undecided     time
=========================  ==========  ============  ===========
first ECO layout           3           153           1,980 s
patience raised            8           152           4,870 s
final layout, r29          3           152           2,063 s
=========================  ==========  ============  ===========

The solver's conflict limit stays 50,000 at every patience, so a longer run
does not decide them. The row in ``signoff/pending`` names the miss as a
limit of the command. ``make own-undecided`` stands in: it pairs the 152
registers by name, shows from the Liberty functions that each stores D with
``scan_en`` at 0, and proves each multiplier's two cones equal (8 groups in
19 s); with one AND2 of a cone made an OR2 it fails with a counterexample.

Figures
-------

================================  ===============  ===============
figure                            release 1.2      release 1.3
================================  ===============  ===============
setup at SS, registers, lanes     +41.8, +15.8 ps  +41.8, +15.8 ps
hold at SS, FF                    +15.8, +16.4 ps  +15.8, +16.4 ps
hold in shift at SS               +37.8 ps         +37.8 ps
IR drop VDD, VSS                  1.69%, 1.12%     1.69%, 1.12%
power at TT, workload             50.15 mW         50.15 mW
coverage lines, branches          98.4%, 97.4%     98.4%, 97.2%
mutants, default and control      93.3%, 95%       96.7%, 95%
frozen against 1.2                none             0 changes, 26 nets rerouted
================================  ===============  ===============

Sign-off's mutant check on the patched RTL left mutants 20 and 107 and set
mutant 1 aside; ``make mutant-proofs MUTANT_RTL=build/release-1.3/rtl``
proved all three equivalent. The own checks passed (scan with the inserted
flop, four-state, utilization, SLVT share, clock tree, lane table, spares,
metal-fix, undecided, and releases 1.0, 1.1 and 1.2 rebuilt byte for byte),
and the views read back within 0.6 ps at SS, 0.4 ps at TT and FF. Not run:
the release bars (``--release``), which allow nothing open, the DRC draws of
further seeds and the flow's deck on the windows that the one draw of this
run left unread; the fix changed only V1 to M4, inside 26 nets.
