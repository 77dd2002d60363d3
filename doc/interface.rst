Ylivieska-PGEN interface
========================

This document specifies what is seen at the ports of Ylivieska-PGEN: the
pins, the scenario stream, the register port, the registers and the resets.
The function behind them is given in the Ylivieska-PGEN specification.
It describes release 3.0, which the source tree holds; where a field is new
in 1.3, the text says so. Releases 1.3 and 2.0 have the same ports,
registers and cycle timing, release 2.0 with ``clk_core`` and ``clk_fwd`` at
0.8 ns. Release 3.0 differs from 1.3 only in the template loads (section
Table loads during operation) and in the voice output at y = 8192 (the
Ylivieska-PGEN specification, section Voices).

Ports
-----

=====================  =====  =========  ====  ==================================================
port                   dir    clock      edge  function
=====================  =====  =========  ====  ==================================================
``clk_core``           in     -          N     core clock, 1.125 GHz (1.25 GHz in 2.0)
``rst_core_n``         in     async      N     core domain reset, active low
``start``              in     clk_core   N     start of the time base, registered at the pin
``clk_cfg``            in     -          N     register port clock, 200 MHz
``rst_cfg_n``          in     async      N     register port reset, active low
``cfg_req``            in     clk_cfg    N     access request, held until ``cfg_ack``
``cfg_we``             in     clk_cfg    N     1 for a write
``cfg_addr[15:0]``     in     clk_cfg    N     word address
``cfg_wdata[31:0]``    in     clk_cfg    N     write data
``cfg_ack``            out    clk_cfg    N     access done, held until ``cfg_req`` falls
``cfg_rdata[31:0]``    out    clk_cfg    N     read data, valid while ``cfg_ack`` is high
``clk_seq``            in     -          W     scenario stream clock, 800 MHz
``rst_seq_n``          in     async      W     stream domain reset, active low
``seq_valid``          in     clk_seq    W     command word valid
``seq_data[63:0]``     in     clk_seq    W     command word
``seq_ready``          out    clk_seq    W     the FIFO accepts a word at this edge
``dac_i[13:0]``        out    clk_fwd    E     in-phase output sample
``dac_q[13:0]``        out    clk_fwd    E     quadrature output sample
``dac_marker``         out    clk_fwd    E     frame marker, one sample at the level opposite to
                                                ``CTRL.MARKER_LOW``
``clk_fwd``            out    -          E     forwarded clk_core, edge-aligned with the lanes
``scan_en``            in     -          S     scan shift enable, 0 in functional mode
``scan_in[7:0]``       in     -          S     scan chain inputs
``scan_out[7:0]``      out    -          S     scan chain outputs
=====================  =====  =========  ====  ==================================================

The scan chains are stitched after synthesis; in the RTL ``scan_out`` is 0.

Timing at the pins, with clocks at their mean register arrival:

==================  ====================================================
interface           budget
==================  ====================================================
``start``           input delay 400 ps (clk_core)
``seq_*``           input delay 550 ps, ``seq_ready`` output delay 600 ps
``cfg_*``           input delay 2.0 ns, output delay 2.5 ns
``dac_*``           every lane changes within 35 ps of the rising edge of
                    ``clk_fwd`` at the pins, at SS and FF
shift mode          3.0 ns input and output delay on every port
==================  ====================================================

Output lanes
------------

The lanes change on the rising edge of ``clk_fwd`` (edge-aligned SDR); the
PHY samples them with its own delayed copy of ``clk_fwd``. After the edge at
which the time base becomes n, the lanes carry output sample n (two's
complement) and ``dac_marker`` is high when n is the marker time. While the
time base is not running all lanes are 0. ``clk_fwd`` toggles while
``CTRL.FWD_EN`` is 1 (after a core reset); writing 0 stops it low.

Marker polarity (release 1.3). ``dac_marker`` is the frame marker above
exclusive-ORed with ``CTRL.MARKER_LOW``, so that a PHY that takes an
active-low marker can be served with ``MARKER_LOW`` = 1. While the time base
is not running, and during a core reset, ``dac_marker`` drives the inactive
level, which is ``MARKER_LOW``; the other lanes stay 0. ``MARKER_LOW`` is
set by a CTRL write at the clk_core edge at which the core performs the
access, and the sample launched at the next edge is the first one with the new
polarity. That edge comes after ``cfg_req`` rises and before ``cfg_ack``
rises, so every sample launched before the rise of ``cfg_req`` has the old
polarity and every sample launched after the rise of ``cfg_ack`` has the new
one. A core reset clears ``MARKER_LOW`` at the first clk_core edge at which
the registers see the synchronized reset. The launch register takes the old
value at that same edge, so the sample launched there is forced (the other
lanes 0) with ``dac_marker`` at the old inactive level, and from the next edge
``dac_marker`` is 0 until CTRL is written again.

East edge pin order, north to south, chosen for the PHY so that the lanes of
each component stand together and ``clk_fwd`` sits at the centre:
``dac_i[13]`` to ``dac_i[0]``, ``clk_fwd``, ``dac_marker``, ``dac_q[0]`` to
``dac_q[13]``.

Scenario stream
---------------

A word is transferred at a rising edge of ``clk_seq`` at which ``seq_valid``
and ``seq_ready`` are both high. ``seq_ready`` is a register; it is low while
the FIFO is full or while a reset handshake is in progress, and it is forced
low from the first ``clk_seq`` cycle in which a reset of either domain is
seen. The FIFO holds up to 130 words: 128 in the register file and 2 in the
read side's output registers. ``seq_valid`` may
be asserted at any time and need not wait for ``seq_ready``. Words pass through
a 128-entry FIFO to the scenario decoder, which executes one command per core
cycle while words wait in the FIFO, in arrival order. The cycle after a
``SETP`` with a parameter id of 0 to 7 stays idle. A ``MARK`` directly behind a
``MARK`` executes two cycles after it at the earliest.

Command formats (bits [63:60] are the opcode):

======  ======  ====================================================================
opcode  name    fields
======  ======  ====================================================================
0x0     NOP     none
0x1     WAIT    [23:0] T: hold the following commands until ``now - T >= 0`` (signed),
                and a command waiting behind it executes in the next cycle
0x2     SETP    [59:56] source, [55:52] parameter id, [47:0] value (right-aligned)
0x3     ENABLE  [15:0] sources to enable, [31:16] sources to disable
0x4     MARK    [23:0] marker time T
others  -       ignored, ``ERROR.BAD_OPCODE`` is set
======  ======  ====================================================================

Bits outside the fields are ignored.

Parameter ids and their checks are in the Ylivieska-PGEN specification,
section Source engines. A source named in both masks of one ``ENABLE`` is
disabled. Enabling an enabled source and disabling a disabled one do nothing.
A disabled source offers no more events, but one event offered before the
disable may still enter the queue; events already in the queue or in a voice
still play. A ``SETP`` with a parameter id of 8 to 15 sets
only ``ERROR.BAD_OPCODE``, whether or not the source is enabled. Bits above a
parameter's width are ignored. ``WAIT`` and ``MARK`` hold the decoder. The
held command and the words behind it stay in the FIFO and count among its 130
words, and a flush discards them.

Register port
-------------

The port is a four-phase request/acknowledge slave on ``clk_cfg``. The master
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and
keeps them until ``cfg_ack`` rises. The slave raises ``cfg_ack`` once the
access is done in the core, with ``cfg_rdata`` valid for a read, and holds both
until ``cfg_req`` falls. ``cfg_ack`` then falls, and the master may raise the
next request after it has fallen. ``cfg_rdata`` is 0 after a write.

The access crosses to clk_core as a four-phase level handshake. An access to
a free target is acknowledged at most 10 clk_cfg cycles after the edge at
which ``cfg_req`` is first high, and the bounds below add to that.

Registers
---------

Addresses are word addresses. Reads of unmapped addresses return 0, writes to
them and to read-only registers are ignored. Bits that the table does not name
read 0, and writes to them are ignored.

=============  =============  ======  ============  =========================================
address        name           access  reset         content
=============  =============  ======  ============  =========================================
0x0000         ID             RO      0x50470014    block identity: [3:0] N, [7:4] REVISION
                                      at N = 4      (1 in release 1.3), [31:8] 0x504700
0x0001         CTRL           RW      0x00000001    [0] FWD_EN: clk_fwd runs, [1] MARKER_LOW:
                                                    ``dac_marker`` is active low
0x0002         HORIZON        RW      48            [7:0] generation horizon H in cycles
0x0003         STATUS         RO      -             [0] running, [1] FIFO empty, [2] FIFO
                                                    handshake idle, [7:3] queue occupancy,
                                                    [31:16] enabled sources
0x0004         ERROR          W1C     0             [0] PARAM_REFUSED, [1] TAP_CLAMPED,
                                                    [2] DRIFT_LIMIT, [3] BAD_OPCODE,
                                                    [4] MARK_LATE, [5] NOW_REFUSED
0x0005         LATE_COUNT     RO/C    0             events dropped; any write clears it
0x0006         ISSUE_COUNT    RO/C    0             events issued by voices; any write clears it
0x0007         NOW            RW      0             [23:0] ``now``; a write that takes effect
                                                    while running is refused and sets
                                                    ERROR.NOW_REFUSED;
                                                    software writes it only while the queue
                                                    and the voices are empty
0x0008         STAGE_HI       RW      0             upper 32 bits of a 64-bit table word
0x1000-0x10FF  POS_CODE       RW      -             position code SRAM, word ``{source, c[8:5]}``
0x1100-0x11FF  POL_CODE       RW      -             polarity code SRAM, same layout
0x1200-0x127F  TAPS           RW      -             tap SRAM, word ``{source, tap}``
0x2000-0x20FF  TEMPLATE0      RW      -             template bank of voice 0, word ``{k, phase}``
0x2100-0x21FF  TEMPLATE1      RW      -             voice 1
0x2200-0x22FF  TEMPLATE2      RW      -             voice 2
0x2300-0x23FF  TEMPLATE3      RW      -             voice 3 (and 0x2400, 0x2500 for N = 5, 6)
=============  =============  ======  ============  =========================================

Releases 1.0 to 1.2 read 0 in ``ID[7:4]`` and ``CTRL[1]`` and ignore writes
to ``CTRL[1]``. A write returns 0 in ``cfg_rdata`` in every release, the new
fields included. ``MARKER_LOW`` is cleared by a core reset only, like
``FWD_EN``, and holds its value over every other access.

The two counters saturate at 2^32 - 1. STATUS[1] is 1 when neither the
register file nor the FIFO's output registers hold a word.

64-bit table words. A write to a TAPS or TEMPLATE address stores
``{STAGE_HI, cfg_wdata}``. A read returns bits [31:0] and loads bits [63:32]
into STAGE_HI, from which a second access reads them. STAGE_HI is one register
shared by every access. POS_CODE and POL_CODE accesses are 32 bits wide and
leave STAGE_HI unchanged. ``cfg_rdata`` keeps its last value after ``cfg_ack``
falls and is 0 after a register port reset.

SRAM contents are not initialised by a reset; the scenario loads them before
it enables a source.

Table loads during operation
----------------------------

The SRAMs are single-port and are read by the data path, so the register port
takes its access in a cycle that the data path gives up.

===========  ===============================================================  ==================================
SRAM         when the access is made                                          bound after it reaches the core
===========  ===============================================================  ==================================
code, taps   in a cycle in which the generator makes no read; if none comes   4 core cycles
             within 3 cycles, the selector is held for one cycle
template v   in the first cycle in which voice v plays no pulse and starts    L + W + 33 core cycles
             none (a pending event that has not started does not hold it),
             and until it is done the queue releases no event to voice v
===========  ===============================================================  ==================================

Code and tap loads cost the generator at most one cycle, which the horizon
absorbs, so the output loses nothing. Within its bound, the cycle of a
template access is free. While the time base is stopped no pulse plays, and a
template access is made at once. While the time base runs, a template load
takes voice v out of service for up to about 33 cycles beyond the pulses that
it waits for. At the rated workload, which saturates all N voices, the events
that voice v would have played in that time are dropped and counted in
LATE_COUNT. A template load is therefore made while the block is not running,
or at a lower event rate.

Where requests meet
-------------------

============================================  ==============================================
case                                          outcome
============================================  ==============================================
code or tap write and an engine's read of     order is free: the read returns the old or the
the same word in the same cycle               new word
template write to voice v                     a pulse that started before the write
                                              finishes with the old word, and every pulse
                                              that starts after it, a pending event
                                              included, plays the new word
counter clear and increment in one cycle      the clear wins; the increment is lost
ERROR write-one-to-clear and a new error      the new error wins; the bit stays set
in one cycle
two accesses to STAGE_HI (a 64-bit read,      each overwrites it; accesses are sequential, so
then a write)                                 the last one counts
SETP to an enabled source                     refused, ERROR.PARAM_REFUSED
NOW write while running                       refused, ERROR.NOW_REFUSED
two events with equal times                   both play; queue order is arrival order
more than N pulses overlapping                the later events are dropped and counted
MARK while a marker is held                   the decoder waits until now is one less than
                                              the held marker's time
============================================  ==============================================

Resets
------

Each domain has an active-low reset port. Each raw reset passes through a
two-register synchronizer in its own domain, and every register uses a
synchronous reset. ``rst_core_n`` and ``rst_seq_n`` are also synchronized into
each other's domain, and ``rst_cfg_n`` into clk_core, because those domains
share a crossing. At power-up all three resets are asserted together.

Minimum reset width: ``rst_core_n`` and ``rst_seq_n`` 16 clk_seq cycles
(20 ns), ``rst_cfg_n`` 4 clk_cfg cycles (20 ns). The first is set so that both
sides of the FIFO reach CLEARED, with both pointers seen at zero, while the
reset is still asserted; the second so that every domain sees the reset
through its synchronizer. A reset of the core or stream domain must not start
again until ``STATUS[2]`` shows the FIFO handshake idle.

No port accepts a transfer while the logic behind it is in reset:
``seq_ready`` is low and ``cfg_ack`` does not rise.

Core reset alone (``rst_core_n``)
  The time base stops and clears, engines are disabled, the queue and voices
  empty, and the registers return to their reset values. The FIFO is flushed
  by the handshake below: every command accepted before ``seq_ready`` fell is
  discarded, and ``seq_ready`` rises again once both sides have cleared. A
  register access outstanding at the reset is held without ``cfg_ack`` and
  performed exactly once after the reset ends; one already performed is not
  performed again.

Stream reset alone (``rst_seq_n``)
  ``seq_ready`` falls, and the FIFO is flushed by the handshake below. The core
  keeps running; it executes no command that was in the FIFO when the core
  side stopped reading.

Register port reset alone (``rst_cfg_n``)
  The outstanding access, if any, is abandoned: it is performed in the core
  only if its request had reached the core before the reset, and its
  acknowledge is discarded. No access is invented in the core. After the reset
  the port waits until the core's acknowledge is low before it takes a
  request. The master must lower ``cfg_req`` during the reset, because a
  request that is still high when the reset ends is taken as a new request.

FIFO flush handshake
~~~~~~~~~~~~~~~~~~~~

Each side (write side on clk_seq, read side on clk_core) has a stop level that
crosses to the other side through a synchronizer. Each side runs these states:

=========  ==============================================================  ==========
state      leaves when                                                     stop level
=========  ==============================================================  ==========
RUN        its own reset is active, or the other side's stop is seen:      0
           reads or writes stop at once, and ``seq_ready`` falls
STOP       the other side's stop is seen: its own pointer is cleared and   1
           held at zero through CLEARED
CLEARED    its own reset has ended and the other side's pointer is seen    1
           as 0
RELEASE    the other side's stop is seen low: back to RUN                  0
=========  ==============================================================  ==========

Each side sees the resets of both domains through its own synchronizers, and
leaves RUN or RELEASE for STOP when it sees either. A side clears its pointer
only after the other side has stopped, and resumes
only after it has seen the other side's pointer at zero and its stop low, so
neither side can read a stale word or a pointer that is about to be cleared.
STATUS[2] is 1 while the read side is in RUN.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The request and the acknowledge are levels. The clk_cfg side raises its
request level with the held access when ``cfg_req`` rises and the synchronized
acknowledge is low; it raises ``cfg_ack`` when the synchronized acknowledge is
high, and lowers its request when ``cfg_req`` falls. The clk_core side
performs the access when the synchronized request is high and its own
acknowledge is low, and sets its acknowledge in the same cycle in which the
access takes effect (the write, or the capture of read data). It clears the
acknowledge when the synchronized request is low. The clk_core registers of
this crossing (acknowledge and read data) are reset by ``rst_cfg_n``, through
its synchronizer in clk_core, and not by ``rst_core_n``. A core reset therefore
neither loses an acknowledge nor forgets that an access was done, and an
access that had not taken effect is performed once after the reset. A table
write takes effect in the cycle in which its SRAM is written, and the unit
that owns the SRAM signals it in that same cycle, so the write and the
acknowledge cannot be separated by a reset. A table write performed after a
core reset uses STAGE_HI at its reset value, 0, because the reset cleared it.
After a register port reset the core starts no access until it has seen the
request level low.
