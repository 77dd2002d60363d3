r03: clock tree and the memory clock pins
=========================================

The first clock tree stage (``flow/10_cts.tcl``) on the placement of the RTL
before commit 4d623bc, whose lanes still had an inverter behind each launch
register. Clock wires were estimated on M5, the tree was built from BUFx6f to
BUFx16f with a 40 ps skew bound, and the 29 launch registers and the clk_fwd
gate were put on one leaf buffer (BUFx12f) before the tree. Timing is at SS on
placement estimates, late arrival of the rising edge, over every register and
SRAM clock pin of clk_core.

The first trial took the nine SRAM clock pins off the net while the tree was
built and joined each to the nearest leaf net afterwards, as had been planned
to keep the memories off a macro tree of their own. The nearest leaf drivers
stood 5 to 53 um from the pins, because the pins sit halfway along the west
edges of the macros, and the template banks were clocked last::

    memory clock g_voice\[2\].u_voice.u_bank.u_macro/clk on clknet_leaf_73_clk_core, 50.6 um from its driver
    memory clock g_voice\[3\].u_voice.u_bank.u_macro/clk on clknet_leaf_73_clk_core, 53.0 um from its driver
    clk_core at SS: 9701 sinks, insertion 215.3 to 333.5 ps (g_engine[1]..., g_voice[3].u_voice.u_bank.u_macro/clk)

The second trial left the SRAM clock pins on their nets. This tree builder
takes them as ordinary sinks of the register tree, and no separate macro tree
was built; the earliest sink is now an SRAM, inside the spread of the
registers::

    [INFO CTS-0901]  Latency 202.4 - 225.3 ps, skew 22.9 ps, largest slew at a register 38.9 ps, wire 19049 um
    clk_core at SS: 9701 sinks, insertion 212.5 to 236.6 ps (u_gen.u_pos_code.u_macro/clk, g_engine[8]...)

==========================  =================  ==================
figure (SS, estimate)       SRAM pins hung on  SRAM pins kept as
                            leaves afterwards  sinks
==========================  =================  ==================
clk_core skew               118.2 ps           24.0 ps
clk_core insertion          333.5 ps           236.6 ps
==========================  =================  ==================

Decision. The SRAM clock pins stay on the net and the tree builder balances
them with the registers. The same stage on the current placement gave 20.7 ps
of skew and 222.1 ps of insertion, against limits of 80 and 350 ps, and
+29.3 ps of setup and +14.4 ps of hold (FF) after repair on the estimates.

In the first trial setup repair stopped at the lanes (-45.8 ps) and was taken
back whole. The lane window cannot be judged with both corners loaded, since
the clk_fwd latency of the fast corner is taken as the strobe of the slow one.
The flow therefore keeps the lanes out of repair, fixes their cells by hand,
and judges them in sessions of one corner and at sign-off (r04).

Not checked here: the skew after routing, which sign-off measured in r06.
