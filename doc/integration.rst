Integration notes
=================

Ylivieska-PGEN is delivered as one hard block, ``pgen``, placed twice on the
tester ASIC (one copy per RF port) from the same GDS. This note lists what the
chip level needs from it and what it must give it. Port functions and timing
are in the Ylivieska-PGEN interface document; figures below name the run that
produced them.

Views
-----

``make views`` writes the hand-off set into ``build/views/``:

===========================  =====================================================
file                         content
===========================  =====================================================
``pgen.gds``                 layout, cells and SRAMs merged; the register file is a
                             black box of the platform
``pgen.lef``                 abstract: pins, supply straps, obstructions
``pgen_SS.lib`` and TT, FF   timing models with the interface arcs, each written in
                             a session with that corner alone, from constraints
                             without driving cells
``pgen.v``                   final netlist
``pgen_SS.spef`` and TT, FF  parasitics of the routed block
``pgen_func.sdc``, ``sdc/``  the block's constraints by mode
===========================  =====================================================

The SRAM timing in every view rests on the macros' typical-only models with a
10% derate, so SRAM-related figures are estimates.

Outline and pins
----------------

The die is 142.344 x 170.910 um, core 138.024 x 166.590 um (run r07). Signal
pins are on M4 (east and west edges) and M5 (north and south edges).

==========  ======================================================================
edge        pins
==========  ======================================================================
north       ``clk_cfg``, ``rst_cfg_n``, ``cfg_*`` in the west half; ``clk_core``,
            ``rst_core_n``, ``start`` in the middle
west        ``clk_seq``, ``rst_seq_n``, ``seq_valid``, ``seq_data``, ``seq_ready``
            over 60 um around the middle
east        from north to south at a 1.152 um pitch: ``dac_i[13]`` to ``dac_i[0]``,
            ``clk_fwd``, ``dac_marker``, ``dac_q[0]`` to ``dac_q[13]``
south       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
==========  ======================================================================

The east order keeps each component's lanes together with ``clk_fwd`` at the
centre, so that the PHY's lanes can be routed as one matched bus beside it.
The lanes and ``clk_fwd`` leave the block through the same buffer type from
launch registers on one clock leaf; the chip's wires from the east pins to the
PHY must be matched to keep the window. ``doc/lane_table.rst`` gives the
arrival of every lane against ``clk_fwd`` at the block pins.

Supplies
--------

``VDD`` and ``VSS`` are block pins on M9 straps (1.6 um wide, 21.6 um pitch
between straps of one net) with M8 below; signals use M1 to M7 only, so the
chip may route over the block on M8 and M9 only where it joins these straps.
The block's own static drop, fed over all its M9 straps at the workload's
power (49.8 mW, with the SRAMs at their stated power), is 1.69% (run r07), so
the chip grid down to the block's straps may drop at most 0.81% to keep the
sum within the 2.5% limit.

Clocks and resets
-----------------

``clk_core`` (1.125 GHz) drives the block's balanced tree; insertion delay is
214.6 ps at SS over every register and SRAM clock pin (run r07), which the
chip's clock plan must balance against the PHY. ``clk_seq`` (800 MHz) and
``clk_cfg`` (200 MHz) are asynchronous to it and to each other. Each reset is
asynchronous at the pin and synchronized inside; hold ``rst_core_n`` and
``rst_seq_n`` low for at least 20 ns, and ``rst_cfg_n`` for at least 4
``clk_cfg`` cycles. At power-up all three are asserted together.

Test
----

Eight scan chains, stitched by location: chains 0 to 5 on clk_core (1,615 or
1,616 flops each), chain 6 on clk_seq (106 flops), chain 7 on clk_cfg (87
flops). Shift runs at 100 MHz on all clocks with ``scan_en`` high. Each flop
of ASAP7's scan type has only an inverting output, so a chain inverts once
per stage; the chain tables in ``build/flow/scan_chains.txt`` give the order.
