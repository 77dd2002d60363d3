r04: lane window against clk_fwd
================================

The 28 lanes and the marker must change within 35 ps of the clk_fwd rising
edge at the pins, at SS and FF. The clock tree stage rebuilds the lane cells:
every repair buffer between a launch register and its pin is taken out, each
pin keeps one BUFx4f port buffer, the launch registers become SDFHx1 and the
gate ICGx1, all are placed in front of their pins and held against repair,
and one BUFx12f leaf drives the 29 registers and the gate.

With clk_fwd leaving its gate straight through the port buffer, the lanes
missed setup by 46 ps at SS in a session of one corner. The gate passes the
clock far faster than the plan assumed::

      30.8  200.4 ^ lane_clock4363/Y (BUFx12f_ASAP7_75t_L)
      17.6  217.9 ^ u_out.u_fwd_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      29.0  246.9 ^ output3748/Y (BUFx4f_ASAP7_75t_L)
    ...
      70.6  309.8 v u_out.dac_q[13]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)

ICGx1 takes 17.6 to 21.5 ps from CLK to GCLK at SS, not the 66.4 ps that the
specification's lane budget uses, while SDFHx1 takes 60 to 71 ps from CLK to
QN. clk_fwd therefore gets a chain of cells between the gate and its port
buffer. Chains were compared on placement estimates, one corner a session, on
that placement (its lanes still had an inverter behind the register):

============================  ================  ================
chain behind the gate         SS setup / hold   FF setup / hold
============================  ================  ================
none                          -46.1 / +67.6     -11.8 / +49.1
BUFx2, BUFx2                  -13.4 / +30.8     +6.4 / +28.8
BUFx2 x 3                     +2.8 / +12.3      +15.4 / +18.5
BUFx3 x 3                     -1.1 / +16.9      +13.7 / +20.5
BUFx2, BUFx2, HB1xp67         +9.1 / +3.6       +18.2 / +14.8
BUFx2, HB1xp67, HB1xp67       +10.2 / +2.0      +18.4 / +14.4
BUFx2 x 4                     +19.0 / -6.3      +24.5 / +8.2
============================  ================  ================

The window at SS is only about 15 ps wide on these estimates, because the
register's rising and falling outputs differ by 10 ps while clk_fwd is judged
on its rising edge alone. BUFx2, BUFx2, HB1xp67 was taken first. Sign-off
(r06), on the current netlist whose lanes have no inverter, read the window
about 6 ps late at SS, so the delay cell was replaced by a third BUFx2:

==========================  =================  =================
sign-off, lane slack (ps)   BUFx2, BUFx2,      BUFx2 x 3
                            HB1xp67 (r06)      (r07)
==========================  =================  =================
SS setup / hold             +14.6 / +3.4       +9.7 / +11.0
TT setup / hold             +18.9 / +9.5       +15.9 / +14.3
FF setup / hold             +21.2 / +13.1      +19.1 / +16.4
==========================  =================  =================

For the specification. The lane budget should use the ICGx1 clock-to-output
of about 20 ps at SS and the three buffers that now follow the gate. The
launch registers' rising and falling clock-to-output differ by about 10 ps at
SS, which the budget leaves out.
