r24: metal-only trial on the spares of release 1.2
==================================================

``make metal-trial`` ran ``eco/metal_trial.tcl`` on the routed database of
release 1.2 at commit 5ccb920, writing ``metal_trial.odb``, ``.def``, ``.v``
and ``.gds`` beside ``13_final`` and never over it. The trial is not
released. It inserts an inverter pair, two spare INVx2 of one cluster, on a
net that a standard cell drives within 10 um of a free pair, with one load,
at least 300 ps of setup and 10 ps of hold slack at SS and FF, and no clock,
scan, tie or register-to-register net. Of 2,278 such nets it took the one
with the shortest detour::

    trial: 2278 candidate nets; _038441_ from _087662_/Y (AO32x1_ASAP7_75t_L) to g_engine\[15\].u_engine.drift\[19\]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L), through spare_10_inv_0 and spare_10_inv_1, detour 0.6 um

Between the start and end of an incremental global route the two inverters
were taken off ``spare_10_lo`` and joined into the net through two new nets,
and the wires of the four nets whose pins changed were destroyed. The
detailed router left 2 violations after its first pass and none after the
second. The script then compares every instance, fill and decap included,
with the list it took at the start, and stops on any added, removed, moved,
resized or turned cell; a copy with one filler moved stopped there.

=====================  ========  ========
slack at the load, ps  before    after
=====================  ========  ========
setup at SS            340.7     321.1
setup at FF            593.9     583.2
hold at SS             94.6      107.6
hold at FF             43.4      51.0
=====================  ========  ========

The flow's figures of the whole block are those of ``13_final`` unchanged.
Sign-off judged the trial with ``signoff/pgen_metal_trial.toml``, whose
``[frozen]`` table keeps ports, pins, pin order, outline, logic and base
layers against the 1.2 routed DEF::

    PASS  equiv        6 of 6 items passed, 119 s
    PASS  frozen       6 of 6 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  routing      6 of 6 items passed, 303 s
    SIGNOFF PARTIAL pgen_metal_trial (not signed off): 4 passed; ...

The frozen figures were 0 cells added, removed, resized and moved, and 5
nets rerouted: the four of the edit and one more that the router took
through other tracks (not named in the report).
So the spares are usable as placed: their ties, don't-touch marks and open
outputs let them be reconnected in metal, and the router reaches their pins
without moving a cell.

A first version chose only nets within 5 um of a pair with 1,000 ps of setup
and 50 ps of hold slack; on the first layout of release 1.2 that found six,
and on the final layout none, so the bounds went to 10 um, 300 ps and 10 ps.
Not run: the whole sign-off of the trial, the drc draws on it, and a trial
with a spare flop or a clock move between trees.
