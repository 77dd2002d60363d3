r09: scan chain ends and the four-state check
=============================================

r08 left the four-state check failing: five ``scan_out`` bits and
``seq_ready`` were unknown after the three resets. The stitching had ended
chains 1 to 4 and 7 on registers without a reset, whose outputs stay unknown
until the first capture. The stitch stage now orders each chain so that its
last register has a synchronous reset, and it never ends a chain on a lane
launch register, whose output already drives a DAC pin. ``seq_ready`` came
from the check's own reset sequence, which released the stream side before
its clock had run for the reset synchronizer's two stages. The check now
holds every reset for 20 ns, the minimum reset width of the interface
document, on running clocks.

``make signoff`` was then run from a clean clone of commit c5fc3dc, with
``build/`` in an empty folder. It took 19 minutes on 8 threads::

    PASS  record ... (figures of r07: FAIL, see below)
    SIGNOFF FAIL pgen (not signed off): failed: mutants, record

    PASS scan shift: 8 chains of 1615 1616 1615 1616 1615 1616 106 87 flops
    PASS four state: 72 output bits known after reset
    PASS utilization: 59.7 % after the flow, 56.9 % at the scan-inserted netlist, planned 56 %
    PASS vt share: SLVT 8.0 % of 66301 cells (at most 28 %)
    PASS clock tree: clk_core skew 21.4 ps (at most 80), insertion 214.7 ps (at most 350) at SS
    PASS lane table: 29 lanes within 17.4 ps of clk_fwd (window +-35 ps), SS and FF

==============================  ==========  ==========
figure                          r08         r09
==============================  ==========  ==========
cells after the flow            66,750      66,301
four-state outputs unknown      6           0
clk_core skew at SS             20.7 ps     21.4 ps
lane spread, SS and FF          17.6 ps     17.4 ps
mutants killed                  24 of 30    24 of 30
==============================  ==========  ==========

Open after this run: ``mutants`` (80%, 85% needed) and ``record``, whose
figures in ``runs/signoff.csv`` still held r07's layout. The lock check had
nothing to compare in the clone, since the locked limits are not part of the
repository; it passes in the working checkout.
