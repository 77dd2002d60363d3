r07: second whole sign-off, figures recorded
============================================

The layout of r06 with the two fixes it names: the lane chain of three BUFx2
and a hold margin of 20 ps at global route. The whole run was made with
``--record``, which wrote ``runs/signoff.csv``, and took 15 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed, 660 s
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pgen (not signed off): 27 passed; failed: mutants

====================================  ============  ============
figure                                SS            FF
====================================  ============  ============
worst setup, lanes                    +9.7 ps       +19.1 ps
worst hold, lanes                     +11.0 ps      +16.4 ps
worst setup, clk_core without lanes   +46.8 ps
worst hold                            +11.0 ps      +13.9 ps
worst hold, shift mode                +30.9 ps      +13.9 ps
====================================  ============  ============

The worst clk_core path is a voice's template read data into its
interpolation slope (``g_voice[1].u_voice.read_data[0]`` to ``slope_i[17]``).
clk_core reaches its registers at 191.7 ps on average at SS with 14.4 ps of
skew by sign-off's count; the flow's own count over every register and SRAM
clock pin (late arrival at SS) gives 20.8 ps of skew and 214.6 ps of
insertion, against limits of 80 and 350 ps. Global routing ended with no
overflow, detailed routing with 0 markers, and DRC with none beyond the 31,965
markers in rules that stock blocks also break. IR drop is 1.69% and power
49.8 mW, both estimates because the memories' power is the stated figure.

The layout is not signed off only because of ``mutants`` (66.7% killed, 75%
of the control mutants), which the testbench must raise. The timing ECO stage
(``make eco``) was tried on this layout with sign-off's parasitics: it ran
clean (148 hold buffers, 37 resized cells, 0 router markers) but is not used,
since sign-off timing passes without it.

Unchecked: the project's own checks (scan shift, four-state simulation,
utilization, SLVT share, clock tree, lane table), which run after sign-off in
``make signoff``.
