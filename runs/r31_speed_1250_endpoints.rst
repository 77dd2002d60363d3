r31: the release 1.3 netlist at 0.8 ns, and the first synthesis and placement of release 2.0
============================================================================================

Before any change for the 1.25 GHz grade, ``make endpoint-classes RELEASE=1.3
CLASS_SPEED=1250`` timed the placed database of the 1.2 layout (the netlist of
release 1.3 but for its nine spares) at SS with the constraints of
``constraints/speed_1250`` and placement parasitics, over every timing
endpoint: register data, scan and enable pins, clock gate enables, SRAM inputs
and ports (``build/endpoints/1.3_9_detail_place_1250.txt``)::

    clock    class      endpoints   worst   total (ps)  pin kinds
    clk_core engines       192     -42.5     -3091.0  register D 192
    clk_core voices        167     -57.5     -3866.3  register D 167
    clk_core queue          32     -60.1     -1141.7  register D 32
    clk_core selector        9     -45.5      -174.1  register D 9
    clk_core output          2     -11.6       -13.7  register D 2
    clk_fwd  other          29     -91.4     -2011.9  port 29
    total: 431 endpoints

The 29 lane ports fail only because the clock is ideal here and clk_fwd has
no latency in this session; the flow gives it the latency of its branch
before the tree and times the window after it. The 402 clk_core endpoints are
all register D pins: no clock gate enable, SRAM input, scan input or port
misses. The worst of each class::

    -60.1  queue     u_queue.remaining[13]/D        <- u_timebase.now[0]
    -57.5  voices    g_voice[0].u_voice.slope_q[14]/D  <- g_voice[0].u_voice.weight_use[2]
    -45.5  selector  u_selector.grant_source[2]/D  <- u_selector.group_choice[78]
    -42.5  engines   g_engine[0].u_engine.param_rules_met/D <- u_scenario.param_id[1]
    -11.6  output    u_marker.mark_late/D           <- u_scenario.operand[9]

That placement was made for 0.8888 ns, where its worst clk_core slack was
+28.7 ps. Synthesis at 0.8 ns (``make synth RELEASE=2.0``) then mapped the
same RTL with 58,197 cells against 57,004 at 0.8888 ns (+2.1%), and with
18.2% of its cells SLVT against 12.9%. Timed without wires
(``CLASS_STAGE=synth``), only the 29 lane ports fail. The placement of that
netlist in ``build/flow-2.0`` (61,527 cells, 11.7% SLVT after placement
repair) reports +34.3 ps of worst clk_core slack in the flow's own report,
and its endpoint count again holds only the lanes.

No RTL change is made: no timing report gives a reason for one, since the
paths of all four classes close once synthesis and repair work at 0.8 ns.
The counts above are estimates from placement parasitics; run r33 gives the
sign-off figures of the routed layout.
