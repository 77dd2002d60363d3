Ylivieska-PGEN specification
============================

Ylivieska-PGEN generates the baseband signal of up to 16 emulated LRP UWB
transmitters for a ranging conformance tester. Each source walks a chip code
at its own chip period, every chip produces up to 8 multipath taps, and every
tap becomes a pulse event. Events are merged in time order, played by a pool
of voices from per-voice template banks, summed and sent to the DAC PHY as one
14-bit complex sample per core cycle (1.125 GS/s). The block is hardened flat
in ASAP7 and placed twice on the tester ASIC from the same GDS.

The ports, registers and scenario commands are specified in the Ylivieska-PGEN
interface document. This document specifies the function, the arithmetic and
the implementation plan.

Parameters
----------

============================  =========  ===============================================
name                          value      meaning
============================  =========  ===============================================
``NUM_VOICES`` (N)            4          voices and template banks (4 to 6 allowed)
L                             11         issue-to-pin latency in core cycles
W                             8          release window beyond L, in core cycles
H (register ``HORIZON``)      48         generation horizon after reset, in core cycles
sources                       16
taps per source               1 to 8
chips per source              up to 512
queue entries                 16
samples per pulse             16
============================  =========  ===============================================

Number formats
--------------

All values are two's complement where signed.

=====================  ===================  ==========================================
quantity               format               unit
=====================  ===================  ==========================================
``now``                24-bit unsigned      core cycles, wraps modulo 2^24
event time             24.10 unsigned       24 integer cycle bits, 10 fraction bits
chip time (engine)     24.24 unsigned       48-bit accumulator
chip period            24.24 unsigned       ``PERIOD``
drift                  24-bit signed        2^-24 cycle per chip
minimum period         24-bit unsigned      whole core cycles
position offset        10.10 unsigned       20 bits
tap delay, span        10.10 unsigned       20 bits
tap gain               12-bit signed each   I and Q, Q1.11 (2047 is nearly 1.0)
template sample        12-bit signed each   I and Q
output sample          14-bit signed each   ``dac_i``, ``dac_q``
=====================  ===================  ==========================================

Times are compared with serial-number arithmetic: ``a`` is before ``b`` when
the difference ``a - b``, taken modulo the field width and read as signed, is
negative. Event times use the 34-bit difference, ``now`` comparisons use the
integer part. The comparisons are valid while every time lies within 2^23
cycles of ``now``, which the scenario must respect.

Time base
---------

The time base holds ``now`` and a ``running`` flag, both cleared by a core
reset. ``start`` is registered once at the port, in a register that a core
reset also clears. If the registered ``start`` is high at a rising edge while
``running`` is low, ``running`` is set at that edge and ``now`` counts up by
one at every later edge. ``now`` can be preset through the ``NOW`` register
while ``running`` is low. Only a core reset ends a run.

Output sample n is the sum of all pulses at integer time n. The launch
registers are updated at the same edge as ``now``: after the edge at which
``now`` becomes n, ``dac_i``, ``dac_q`` and ``dac_marker`` carry output sample
n. While ``running`` is low every lane is 0.

Source engines
--------------

Each of the 16 engines holds these parameters, written by scenario ``SETP``
commands while the source is disabled.

======  ===========  ==========  ================================================
id      name         reset       content
======  ===========  ==========  ================================================
0       PERIOD       1.0         chip period, 24.24, changed by DRIFT at every chip
1       DRIFT        0           signed change of PERIOD per chip, 2^-24 cycle units
2       MINPER       1           lowest PERIOD, whole cycles
3       OFFSET       0           position offset, 10.10
4       SPAN         0           largest tap delay, 10.10
5       NTAPS        0           number of taps less one (0 to 7)
6       LASTCHIP     511         index of the last chip of the code (0 to 511)
7       START        0           first chip time relative to ``now`` at enable, 24.24
======  ===========  ==========  ================================================

A write is refused, and ``ERROR.PARAM_REFUSED`` is set, when the source is
enabled, or when the new value would break one of these rules:

* ``PERIOD >= MINPER`` (MINPER taken as 24.24 with a zero fraction),
* ``OFFSET + SPAN < MINPER`` (all in 24.10 with zero extension).

So the parameters must be written in the order PERIOD, MINPER, then SPAN and
OFFSET when MINPER rises, and in the reverse order when it falls.

Enable. When ``ENABLE`` names a disabled source, its chip time becomes
``{now, 24'b0} + START`` (modulo 2^48), the chip index and tap cursor become 0,
and the engine reads the position and polarity bits of chip 0. ``now`` is
taken in the cycle after the decoder executes the ``ENABLE``. PERIOD is not
reloaded, so a source enabled again continues at its drifted period.

Event time. For chip c with position bit p and polarity bit q, tap k has the
event time::

    t = acc[47:14] + (p ? OFFSET : 0) + delay_k

in 24.10 arithmetic modulo 2^34, where ``acc[47:14]`` truncates the chip time.
Tap 0 has delay 0, and the delay of tap k+1 comes from the tap word of tap k.
The delay field of the last tap's word is not used. A delay above SPAN is
replaced by SPAN and sets ``ERROR.TAP_CLAMPED``. The event carries the complex
gain of tap k's word and the polarity bit q.

Chip advance. After the event of tap ``NTAPS``, the engine moves to the next
chip::

    acc    = acc + PERIOD                      (48 bits, modulo 2^48)
    PERIOD = max(PERIOD + sext(DRIFT), MINPER)  (on a clamp ERROR.DRIFT_LIMIT is set)
    chip   = (chip == LASTCHIP) ? 0 : chip + 1

The new chip time uses the PERIOD before the drift is added, and
``PERIOD + DRIFT`` is taken modulo 2^48 before the comparison with MINPER. Because PERIOD never falls
below MINPER and every tap delay is at most SPAN, the last tap of a chip
(at most OFFSET + SPAN after the chip time) always lies before the first tap
of the next chip (at least MINPER after it). Each engine's events therefore
come out in time order, provided the taps of a source are stored with
increasing delays.

Code bits. Position and polarity codes each occupy one 256 x 32 SRAM. Source
s, chip c uses word ``{s, c[8:5]}``, bit ``c[4:0]``. A position bit of 1 adds
OFFSET to the chip's events; a polarity bit of 1 negates the chip's pulses.
The engine reads the two bits of a chip while it generates the chip before,
so a code write takes effect from the next chip read after it.

Tap words. The tap SRAM (128 x 64) holds word ``{s, k}`` for source s, tap k:

=========  ===============================================
bits       field
=========  ===============================================
[11:0]     gain I of tap k
[23:12]    gain Q of tap k
[43:24]    delay of tap k+1, 10.10
[63:44]    reserved, written as 0
=========  ===============================================

Selector and generator
----------------------

An engine offers its next event when it is enabled, its key is valid, and the
event time's integer part lies less than H cycles ahead of ``now``
(``t_int - now < H``, signed). An engine whose key is behind ``now`` also
offers it. The selector picks the earliest offered event, the lower source
index on equal times, in a pipelined tree, and grants at most one event per
cycle. Keys more than 512 cycles behind ``now`` share the lowest rank. The chosen engine's key is marked
busy until the generator returns the next delay, so each engine has at most
one event in flight.

The generator reads the tap word of the chosen engine and tap, forms the event
(time, gain, polarity) and passes it to the merge queue, one event per cycle at
most. When the queue is full the generator holds its events and the selector
stops; no event is lost. It then returns delay_{k+1} to the engine, which
computes its next key, or advances the chip.

The horizon H sets how far ahead events enter the queue. An event must reach
the queue before its release window opens (L + W cycles ahead), and the queue
must not fill at the rated rate. The selector and generator take P = 5
cycles from an engine's first eligible cycle to the event at the queue input
(6 when a table access holds the selector), and one engine needs 7 cycles from
one grant to the next between taps (5 across a chip advance). A burst of b
taps of one source sharing one cycle therefore needs
``H >= L + W + (P + 1) + 7 * (b - 1)``, 47 for b = 4, and the rated workload
(taps at least 8 cycles apart) needs ``H >= L + W + P + 1 = 25``. At one event
every 4 cycles the queue holds about ``(H - L - 2) / 4`` events that are not
yet released, 9 at H = 48, which leaves 7 entries for bursts. H is a register
so that a scenario with denser taps can trade queue room for lead.

Merge queue
-----------

The queue holds up to 16 events in time order, entry 0 earliest. An event
carries its 24.10 time, 12-bit gain I and Q, and its polarity. An incoming
event is registered and then copied to every entry. Each entry compares the
incoming time with its own and takes one of: hold, shift toward the head by
one or two entries, shift away from the head, or the incoming event. The shift
by two serves a dropped head with entry 1 released in the same cycle. An
incoming event goes behind
every entry with an equal time, so equal times keep arrival order. Insertion
takes one cycle. Events of different sources with equal times therefore play in
the order of their grants. That is source order when their engines offer them
from the same cycle, as they do when each key is valid before the time comes
inside the horizon. A key is valid 4 cycles after its engine's previous grant
within a chip, and 2 cycles after the grant that advances the chip if the new
chip's code bits have arrived by then. Otherwise, and after an enable, it is
valid 2 cycles after those bits arrive. When a key comes late, the engine that
offers first is granted first, whatever its index. Voices take events in queue
order, so the order decides which voice plays each event and, when voices run
short, which event is dropped.

In every cycle the head (entry 0) with ``d = t_int - now``:

* is dropped when ``d <= L + 1`` (it can no longer issue on time, because the
  voice needs one cycle to register it before the issue cycle); the late
  counter increments. If entry 1 is then releasable it is released in the same cycle,
  so that a drop never costs an on-time event its release slot;
* otherwise is released to a voice when ``d <= L + W`` and a voice can take
  it.

An incoming event is judged in the cycle after it is accepted, while it is in
the queue's input register: it is dropped and counted if ``d <= L + 1``, and
otherwise inserted at the end of that cycle. Ready to the generator is a
register; it is low while the entries and the input register together hold 16
events. In the cycle after a change of ``now`` other than a count by one, the
queue neither releases nor drops.

A voice can take an event when its pending register is empty and its current
pulse ends before the event's issue cycle (the pulse's last read is no later
than ``t_int - L - 1``). Of the voices that can take it, the lowest-numbered
one does. Releases therefore happen at ``L + 2 <= d <= L + W``, seven cycles
for W = 8, so N events that share one cycle are all released on time when the
voices are idle, for every N up to 7 (W >= N - 1 with a cycle to spare).

Voices
------

Each voice has a pending-event register and an active pulse. The pending
event issues in the cycle in which ``now == t_int - L``: the voice presents
template address ``{k, phase}`` for k = 0 to 15 in 16 consecutive cycles,
where ``phase = frac[9:6]`` and the interpolation weight is ``w = frac[5:0]``.
A voice with back-to-back events issues the next in the cycle after its 16th
read, so N voices sustain one event every 16/N cycles.

A template word holds phase p and p+1 of sample k:

=========  ===============================
bits       field
=========  ===============================
[11:0]     I of phase p (a_I)
[23:12]    Q of phase p (a_Q)
[35:24]    I of phase p+1 (b_I)
[47:36]    Q of phase p+1 (b_Q)
[63:48]    reserved, written as 0
=========  ===============================

Phase 16 of sample k is phase 0 of sample k+1; the table is loaded so.

Arithmetic, with ``>>>`` an arithmetic shift (floor)::

    x   = (a * 64 + (b - a) * w + 32) >>> 6            for I and Q, 12 bits
    p_I = x_I * g_I - x_Q * g_Q                         25 bits
    p_Q = x_I * g_Q + x_Q * g_I
    y   = (p + 512) >>> 10                              15 bits
    y   = polarity ? -y : y

x lies between a and b, so it needs no saturation. Before the polarity y lies
in -8190 to 8192, and 8192 is reached only by y_Q at
x_I = x_Q = g_I = g_Q = -2048. After the polarity it lies in -8192 to 8192,
so each voice output is 15 bits wide and the summation's first adder stage
16 bits. One voice at full scale reaches half the output range after the
summation's halving, and the output saturates only where the sum S of the
voices is at least 16383 or below -16385.

Pipeline from issue to pin (edges counted from the end of the issue cycle):

====  ==========================================
edge  register
====  ==========================================
1     template SRAM (read data)
2     read data register
3     interpolation product
4     interpolation sum and rounding
5     gain products
6     gain sums
7     rounding, polarity, voice output register
8     summation, first adder stage
9     summation, second adder stage
10    rounding and saturation
11    launch register
====  ==========================================

The address register is loaded at the edge that begins the issue cycle. L = 11.

Summation and output
--------------------

The sum of the N voice outputs (idle voices give 0) is rounded and saturated::

    S   = sum over voices of y_v
    out = clamp((S + 1) >>> 1, -8192, 8191)

for I and Q alike. Output sample n is therefore::

    out(n) = clamp((sum over played events e with 0 <= n - t_e < 16 of y(e, n - t_e) + 1) >>> 1)

where ``t_e`` is the event's integer time. An event that was dropped adds
nothing.

Frame marker
------------

A ``MARK`` command with time T makes ``dac_marker`` high for exactly output
sample T. One marker is held at a time; a second ``MARK`` waits, and executes
in the cycle in which ``now`` is one less than the held marker's time. A
``MARK`` whose time is less than two cycles ahead of ``now`` in the cycle after
it is executed (``T - now < 2``, signed) is discarded and sets
``ERROR.MARK_LATE``, and so is a held marker that a write
to ``NOW`` has passed. Marker times obey the 2^23 rule like every other time.

From release 1.3, ``CTRL.MARKER_LOW`` sets the marker's polarity at the pin,
as the interface document states under Output lanes. The frame marker
register itself is unchanged, and the inversion is applied after the launch
register's forcing, so a stopped block drives the inactive level.

Throughput
----------

The rated workload is a periodic event train at one event every 4 cycles: 16
sources with equal chip periods whose starts are 4 cycles apart. N = 4 voices
are exactly saturated by it, so every voice plays back to back and none may
lose a cycle. ``events_per_kcycle`` counts issued events per 1000 cycles over a
steady window after the first issue (at least 250); ``late_events`` counts
drops over the whole run (0). Drifting sources, whose pulses can overlap more
than N deep, are a separate run whose loss is reported.

Resets and crossings
--------------------

The three domains, their resets and the crossings are specified with the ports
in the Ylivieska-PGEN interface document, section Resets.

Floorplan and clocking
----------------------

The block is a rectangle with height 1.2 times its width, the long sides on
the east and west. The core is sized for 56% utilization (standard cells of
the scan-inserted netlist plus macros, over the core area) at the first
synthesis and fixed at RTL freeze. The planned size is that of the first
synthesis at the lowest voice count of 4: about 57,000 synthesized cells
(56,960 in run r11) and about 66,000 placed instances after the clock tree,
repair and taps (66,301 in run r11). The 16 source engines make up most of it
(run r01). Data flows west to east:

* the FIFO sits at the middle of the west edge, its pins toward the stream
  registers;
* the code and tap SRAMs stand along the south-west, pins toward the generator;
* engines, selector and merge queue fill the centre;
* the template banks stand in facing pairs in the north-east and south-east
  corners, mirrored so that the pins of a pair face the channel that holds
  their two voices;
* summation and launch registers sit between the pairs at the middle of the
  east edge, each launch register in front of its pin.

Release 3.0 keeps this arrangement in a smaller outline, with a die of at
most 20,679 um2, 15% under the 24,328 um2 of releases 1.0 to 2.0. Its core is
given in sites and rows, because a utilization target moves the outline by a
row for every few dozen cells that a resynthesis adds. Five outlines of the
same aspect ratio were placed and globally routed (run r40):

=====  ===========  ========  ===========  ==============  ===========  ==========
trial  sites, rows  die um2   utilization  centre density  GR overflow  setup, SS
=====  ===========  ========  ===========  ==============  ===========  ==========
a      2350 x 567   20,655    66.3%        64.2%           1            +22.7 ps
b      2300 x 555   19,814    69.2%        68.0%           1            +28.5 ps
c      2250 x 543   18,990    72.3%        72.6%           2            +19.4 ps
d      2200 x 531   18,183    75.6%        78.5%           4            +8.0 ps
e      2150 x 519   17,395    79.1%        not placed
=====  ===========  ========  ===========  ==============  ===========  ==========

Utilization is that of cells and macros over the core at synthesis, density
that of standard cells over the free rows of the centre at detailed
placement, and setup the worst slack after global routing. Outline c is
taken: a core of 121.50 x 146.61 um and a die of 125.82 x 150.93 um
(18,990 um2), 22% under the outline of 1.x. Outline d kept too little setup,
and e could not be placed at the density target of 0.82. With the bank columns
at their full width, the centre would reach about 86%. A 12 um channel
between the banks of each voice pair, which stays open to cells because the
narrow-channel blockage applies below 10 um in 3.0, brings it to 72.6%. The
FIFO stands 12 um inside the west edge. At 16 um its pin edge was the
tightest spot of global routing, and 12 um gave the most setup.

Signals route on M1 to M7; M8 and M9 carry the supply straps and the block's
supply pins.

clk_core enters at the middle of the north edge and is built as one balanced
tree over every register and SRAM clock pin (skew at most 80 ps, insertion
delay at most 350 ps at SS). The 29 launch registers and the clk_fwd clock gate
hang on one leaf branch. clk_fwd leaves through an ICG cell whose enable is the
register ``CTRL.FWD_EN``, followed by a BUFx2 SLVT and a BUFx2 LVT, so that
its delay from the leaf tracks the launch registers' clock-to-Q. Every lane
leaves through a BUFx5 SLVT port buffer and clk_fwd through a BUFx4f SLVT,
each placed in front of its pin. The launch registers are SDFHx4 SLVT.
Release 1.0 had SDFHx1 LVT launch registers, BUFx4f LVT port buffers and three
BUFx2 LVT behind the gate. Release 1.1 changed them by an ECO on that layout,
to two BUFx2 SLVT and BUFx5 SLVT for clk_fwd as for the lanes. Release 1.2
places the cells of 1.1 in the flow, and its second clk_fwd buffer and port
buffer are slower by about 1.5 ps, which the new layout needed to centre the
lanes (run r23). Release 3.0 keeps the leaf's net out of the clock tree, so
that one buffer drives the launch registers and the gate alone. Its gate is
an ICGx1 SLVT, its data lanes leave through BUFx4f SLVT port buffers, and
``dac_marker`` and clk_fwd through BUFx5 SLVT (runs r40, r41).

Budgets
-------

Stage budget at SS (888.8 ps period):

=================================  ========
item                               ps
=================================  ========
period                             888.8
setup uncertainty                  -30.0
clock-to-Q (SDFHx1, SS)            -61.9
setup (SDFHx1, SS)                 -25.6
OCV on the launch and capture
clock paths, 5% of about 350       about -35
=================================  ========

This leaves about 735 ps, and about 700 ps after the 5% data derate, for a
path inside a region. A stage that crosses regions (queue to the voice
channels, voices to the summation, register window to the banks) can see the
whole 80 ps of allowed skew, and is budgeted at about 620 ps.

SRAM reads take 218 ps clock-to-Q in the typical view, 240 ps with the 10%
derate; every figure that rests on the SRAMs' typical-only views is an
estimate.

Lane window. Each lane and clk_fwd leave from the same leaf branch, so the
difference at the pins is the launch register's clock-to-Q against the delay
of the clk_fwd cells, plus the port buffers and wires, which are matched. At
SS the launch register (SDFHx4 SLVT) and its port buffer take about 78 ps from
the leaf to the pin, rising and falling outputs within 2 ps of each other, and
the ICGx1 gate, the two BUFx2 and the port buffer of clk_fwd take about the
same. The 5% OCV on the two unshared branches then spreads the lanes by about
16 ps, and the different clock slews of early and late timing and the lanes'
places on the leaf by about 7 ps more, so a lane lies within about 12 ps of
clk_fwd at SS. The 8 ps uncertainty of clk_fwd on top still leaves about
15 ps of setup and of hold in the 35 ps window. At FF the cell delays and so
the spread are about two thirds as large. The measured offsets are in the lane
table; runs r04 and r20 record how the cells were chosen.

The PHY captures each lane on the clk_fwd edge that the same clk_core edge
launched, so the output constraints move setup onto that edge and hold back
onto it (a multicycle of 0 and -1). The testbench asserts the relation: in
every run, lanes change only within a quarter period after a rising edge of
clk_fwd while it runs.

Scan
----

Every register is a scan flop after the floorplan; chains are stitched by
location after the first global placement: 6 chains on clk_core, 1 on
clk_seq, 1 on clk_cfg. No chain mixes domains or ends on a synchronizer's
first stage. ``scan_en`` is 0 in the functional mode and 1 in shift. Clock gates
take ``scan_en`` as their test enable.

Spare cells
-----------

The block carries clusters of spare cells so that a logic fix can be made in
the metal layers alone. Every cluster holds the same 19 cells:

===================  =====  ==============================================
cell                 count  use
===================  =====  ==============================================
INVx2                2      inversion, an inverter pair on a net
INVx4                1      a stronger inversion or a select inverter
BUFx2, BUFx4f        1, 1   buffering, a delay on a hold path
NAND2x1, NOR2x1      2, 2   any two-input function with the inverters
AOI21x1, OAI21x1     1, 1   and-or and or-and terms in one stage
AOI22x1, OAI22x1     1, 1   two-term functions
XOR2x1               1      parity, comparison, a conditional inversion
AO22x1               1      a 2:1 mux with an inverter on the select
SDFHx1               2      scan flops of the block's own type
TIELOx1, TIEHIx1     1, 1   the ties of the cluster's inputs
===================  =====  ==============================================

All are LVT, like 95% of the block's cells, because a metal-only fix
cannot change a cell's threshold voltage, and LVT meets the clk_core period
on short local paths at a fraction of SLVT's leakage. Drives of x1 to x4 suit
a fix inside one region: the x1 gates drive a few local loads, and the x2 and
x4 inverters and buffers drive a longer net or restore a slope. SDFHx1 is the
type of 9,291 of the block's 9,886 registers. A cluster takes 8.9 um of row,
about 2.4 um2.

Clusters are placed after the stitched global placement, before detailed
placement, on a staggered grid of 23 um whose points stand on alternate
sites, so that the Manhattan circles of 23 um around them cover the rows.
Each point with rows around it gets a cluster in the rows nearest to it, and
rows that no cluster then reaches within 24 um, in the channels between the
SRAMs and along the die's edges, get clusters of their own. Three more stand
8 um inside the core from the pins of the output launch (east), the register
port (north) and the stream FIFO (west). Release 1.2 has 38 clusters (28 on
the grid, 7 for rows out of reach, 3 at the edges) and 722 cells, 1.1% of its
standard cells, and no standard cell lies more than 22.0 um from a cluster
(limit 25 um, run r23).

.. image:: pgen_spares.png
   :width: 360

The map (``make spare-map``, from the layout of run r23) shows the clusters in
red with the outline of their 25 um reach, cells in grey, decap in blue and
the SRAMs in green.

Every input is tied through its cluster's tie cells, never to a rail: the
inputs of NAND2, AOI21, AOI22 and AO22 to the TIEHI, all others to the
TIELO (24 pins on the TIELO, 15 on the TIEHI). Outputs are left open. The
gates and ties, and the tie nets, are marked don't-touch, so that repair and
the tree builder neither use nor remove them.

The spare flops' clock pins hang on the clock tree of their cluster's
domain: the flops of the grid clusters and of the east cluster on clk_core,
those of the north cluster on clk_cfg and those of the west cluster on
clk_seq. The tree builder balances them with the other sinks, so a spare flop
is clocked as it stands and its clock needs no rewiring. The flops are not
don't-touch, because the tree builder must connect their clock pins. They are
not in scan chains: D, SI and SE are tied low, so they capture 0 in both
modes, and the scan check confirms that each one stays off the chains with
its scan enable on its cluster's low tie. A metal fix lists the spares it
takes and any scan insertion in its changes file; the spare check then holds
the other spares to these rules and measures the reach per kind from clusters
that still hold a free cell of it, and the scan check expects each insertion
with one stage and one inversion more.

A metal-only fix clocks a spare flop as follows:

* clk_core: a flop of the grid cluster nearest the logic, as it stands.
* clk_cfg: a flop of the north cluster, as it stands; elsewhere, the flop's
  clock pin is taken off its clk_core leaf and joined to the nearest leaf net
  of the clk_cfg tree, which serves the register port's logic.
* clk_seq: a flop of the west cluster, as it stands; elsewhere, likewise to
  the nearest clk_seq leaf, which serves the FIFO's write side.

Moving a clock pin between trees adds or takes one sink pin (about 0.5 fF)
from a leaf and must be timed with the fix. A fixed flop joins the scan chain
of its domain in metal as well: its SE goes to the nearest ``scan_en`` net,
and it is inserted between two neighbouring flops of that chain (their QN to
its SI, its QN to the next SI), so the chain gains one stage and one
inversion. The integration notes give the procedure, and run r24 records a
scripted trial.

Decap
-----

Decap cells fill the free row area before detailed routing, since decap put
in after routing can break spacing to the wires. The flow places DECAPx10,
x6, x4, x2 and x1 LVT after the last placement change (the repair on the
global routes), the largest that fits first, from the west end of each gap.
Gaps are taken in order of need: the rows near the top of the clk_core tree
(the root and the buffers of its first three levels), near the output launch
(its registers and the port buffers of the lanes and clk_fwd), near the voices
and the summation (their registers), and then the rest. The final stage fills
what is left with plain fill.

Decap draws only on M1, below the signal layers (M2 to M7), so it takes no
routing resource, and the global route showed no overflow with it. A decap
cell leaks about 1/150 of an INVx1, so every gap that a DECAPx1 fits takes
decap. Releases 2.0 and 3.0 leave half of the free row area to plain fill,
in the bins with the least logic, for hold buffers and later fixes:

=================================  =============================  =============================
item                               release 1.2 (run r23)          release 3.0 (run r41)
=================================  =============================  =============================
decap cells                        38,128                         10,426
decap area                         7,031 um2                      1,284 um2
share of the free row area         90.8% (of 7,746 um2)           50.0% (of 2,569 um2)
share of the core                  30.6%                          7.2%
near the clock tree's top          4,664 cells, 656 um2           2,851 cells, 283 um2
near the output launch             1,088 cells, 185 um2           668 cells, 88 um2
near the voices and summation      7,502 cells, 1,162 um2         3,650 cells, 602 um2
elsewhere                          24,874 cells, 5,027 um2        3,257 cells, 311 um2
capacitance, TT and SS             111 pF, 97 pF                  18.6 pF, 16.2 pF
leakage, TT and SS                 0.46 uW, 0.54 uW               0.08 uW, 0.09 uW
power at TT, workload, sign-off    50.15 mW, with no decap in it  50.5 mW, with no decap in it
=================================  =============================  =============================

The capacitance and leakage come from the kit's cell netlists in the circuit
simulator (``make decap-cells``), because the Liberty files hold no decap
cell. The same method reads 0.56 to 0.84 of the Liberty leakage of an INVx1,
so the leakage may be up to twice the figure; either way it is below a
thousandth of a percent of the block's power. Before and after decap, sign-off
reads the same power at TT, since it has no decap cell to count; the leakage
cost of the decap is the simulator's 0.46 uW on top of 50.15 mW. No sign-off
run of the layout without decap was made.

Release 1.3 metal fix
---------------------

Release 1.3 adds ``CTRL.MARKER_LOW`` and ``ID.REVISION`` to the layout of
release 1.2 in the metal and via layers alone. Every cell of 1.2 keeps its
master, place and orientation, fill and decap included, and the fix is built
from nine spare cells of three grid clusters (``eco/marker_low.tcl``,
``make marker-eco``). The RTL and bench of releases 1.3 to 3.0 carry the
fix, and the model needs none. The two patches in ``eco/`` are the record of
the fix. Reversed, they give the RTL and bench of releases 1.0 to 1.2, which
``make base`` writes to a copy in ``build/release-1.2`` and from which those
releases are synthesized and laid out.

The script finds the nets it reads by their function over registers that
carry their RTL names, on the netlist of 1.2 (``eco/marker_low_nets.txt``,
``scripts/eco_nets.py``). Synthesis had built ``register_write[CTRL]`` for
``FWD_EN``, and true or inverted copies of the other terms, so only the
gates below are new. W is ``register_write[CTRL]``, M the value of
``MARKER_LOW``, and a read is a register access that is no write while the
register port's reset is low in clk_core.

===========  ========  ===================================  ======================================
spare        cluster   function                             use
===========  ========  ===================================  ======================================
SDFHx1       08        holds M inverted, QN = M             ``MARKER_LOW`` register
NOR2x1       08        neither W nor a core reset           hold term
AOI22x1      08        D = not (W and wdata[1] or hold      next state, every clk_core cycle
                       and M)
XOR2x1       13        launch D = forced marker xor M       polarity after the forcing
NAND2x1      16        access_we or port reset              no register read
NOR2x1       16        select[CTRL] and a read              CTRL read
AOI21x1      16        not (old D or M and CTRL read)       ``core_rdata[1]``, inverted
INVx2        16        old D or (M and CTRL read)           ``core_rdata[1]``
OAI21x1      16        old D or (select[ID] and a read)     ``core_rdata[4]``, REVISION = 1
===========  ========  ===================================  ======================================

The register is a flop of the grid cluster nearest the register block,
clocked on its clk_core leaf as it stands. Its next state is rebuilt at every
edge, because the config clock gate behind ``FWD_EN`` also opens for HORIZON
and STAGE_HI writes and for 64-bit table reads. SDFHx1 has only QN, so the
flop stores the complement and QN carries ``MARKER_LOW`` to its readers; a
core reset loads 1. ``core_rdata[4]`` was driven by an inverter, so the OAI21
takes that inverter's input and drives the D net in its place, and the
inverter is left with an open output. The edge clusters are not used,
because they are kept for fixes at their own ports.

Each cell is the free one of its kind nearest to the pins it joins. A
cluster's last free cell of a kind is taken only if the neighbouring clusters
cover its reach for that kind. XOR2 and AO22 stand once in every cluster, and
every cluster but one is the only holder of them for some cells, so the CTRL
read term uses an AOI21 and an inverter in place of the AO22 of cluster 16,
and the polarity takes the XOR of cluster 13 at the launch register. That
XOR gives the shortest detour between the forcing gate in the middle of the
core and the launch register at the east edge (7 um on 60 um), while cluster
12's XOR is the last one in reach of some cells. The net from the forcing gate
keeps its wires up to the XOR, and only the last 2 um into the launch
register are new. The launch registers, their port buffers, ``clk_fwd`` and
the clock nets keep their wires.

The flop joins clk_core chain 0 between ``u_regs.late_count[17]`` and
``u_regs.late_count[10]``, 5 um of links from it, with the scan enable of
its neighbours. The chain has one stage and one inversion more (1,616
flops).

The router takes only the changed nets, on M2 to M4, and destroys no wire.
It joins new pins to the wires that a net has and cuts the branches to pins
that left it, so every shape on M5 and above stays as it was.

Release 2.0 speed grade
-----------------------

Release 2.0 runs ``clk_core`` and ``clk_fwd`` at 1.25 GHz (0.8 ns), so the
DAC PHY takes 1.25 GS/s. The function, the registers (ID and the 1.3 fields
included), the 11-cycle latency from voice issue to the output pins and each
port's cycle timing are those of release 1.3, as are the outline, pins, pin
order and interface budgets, ``clk_seq`` at 800 MHz, ``clk_cfg`` at 200 MHz
and scan shift at 100 MHz. The crossings are bounded by one clk_core period,
0.8 ns. The RTL is that of release 1.3 unchanged: synthesis and layout at
0.8 ns close every path of the engines, voices, merge queue and selector
(runs r31 to r33). The constraints of the grade are in
``constraints/speed_1250`` and its design file is ``design_1250.json``.

