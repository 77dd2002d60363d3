r13: release bars and margins
=============================

The limits gained the outline goal of the RTL freeze (die area at most
24,329 um2). ``signoff run signoff/pgen.toml --release`` then ran on the
routed layout of r11, unchanged since (the DEF is byte for byte that of r11
and r12), at commit 914c87b on 12 cores. It took 13 minutes and nothing
failed, so there was nothing to burn down::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... die_area_um2=24328 core_area_um2=22993 cell_area_um2=9581.9 ... power_mw=49.878
             period_ns=0.8888 setup_slack_ns=0.009624 hold_slack_ns=0.011135 ...
    SIGNOFF PASS pgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of r11. The comment on the clk_fwd latency in the
placement settings was corrected afterwards. The flow stages from global
placement on ran again and wrote the same routed DEF, byte for byte.

Margins
-------

The 20 worst setup endpoints at SS (both modes) and the 20 worst hold
endpoints at FF were read from sign-off's timing facts of this run and
classed by start and end point. All 20 setup endpoints are lanes. All 20 hold
endpoints except one are scan shift paths, which func and shift time alike
because ``scan_en`` is free in func. The worst endpoint of every class:

=========================  ===========  ==========  =================================================
class                      setup at SS  hold at FF  worst setup path (start to end)
=========================  ===========  ==========  =================================================
lanes                      +9.6 ps      +16.4 ps    ``u_out.launch_i_n[6]`` to ``dac_i[6]``
template read into voices  +27.7 ps     +19.6 ps    ``g_voice[3]`` ``read_data[0]`` to ``slope_i[17]``
voice arithmetic           +34.6 ps     +20.6 ps    ``g_voice[3]`` ``x_i[2]`` to ``product_ii[19]``
cross-region               +48.5 ps     +18.6 ps    ``u_scenario.param_id[1]`` to an engine's rule check
engines                    +49.0 ps     +19.2 ps    ``g_engine[6]`` ``period[25]`` to ``param_rules_met``
crossings                  +211.8 ps    +19.2 ps    reset synchronizer to an engine's start time
scan                       +374.5 ps    +15.3 ps    ``scan_in[5]`` into the merge queue's first flop
=========================  ===========  ==========  =================================================

The lanes' hold at SS is +11.1 ps (``dac_marker``), the smallest hold figure
of the run. Only the lanes have less than 10 ps, in setup at SS. The worst
lane path shows where the margin goes. Data and ``clk_fwd`` share the clock
tree down to ``lane_clock4341``. After it, the data branch is the launch
register (70.2 ps) and its output buffer (37.9 ps), and the clock branch the
ICG, three BUFx2 and the same output buffer (94.8 ps). The window is +-35 ps,
the uncertainty takes 8 ps from each side, and the 5% derates on the two
unshared branches, with the difference between rise and fall, spread the
lanes over 17.4 ps (lane table of r11). Setup and hold of the lanes at SS add
to about 21 ps, and the lanes sit close to the centre of what is left.

What would be tried next is to shorten both unshared branches, so that the
derates act on less delay: an output buffer sized for the pin load on every
lane and on ``clk_fwd`` (the BUFx4f takes 38 ps into about 10 fF), with one
delay buffer fewer behind the ICG to keep the branches matched. Setting the
lanes' output delay later to gain setup would only take it from hold.

Not run: the DRC draws with other seeds (run r14), the hand-off views and
their read-back.
