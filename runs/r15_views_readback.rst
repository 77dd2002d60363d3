r15: hand-off views and their read-back
=======================================

The view set was rebuilt from the routed layout of r11 to r14 (DEF unchanged)
at commit 04c933f. Before this run the views copied the constraints, which
call sign-off's own procedures, and wrote the func constraints only, read
before extraction. Now each mode's constraints are read after extraction at
SS, as sign-off reads them there, and written resolved (``pgen_func.sdc``,
``pgen_shift.sdc``). The Liberty models are written one corner a session from
the func file without ``set_driving_cell``. The LEF abstract covers M1 to M7
over the whole outline and keeps only the straps on M8 and M9. ``make views``
took 71 s on 4 threads and ``make readback`` 13 s.

Views
-----

The check that ends ``make views`` counts every port's arcs in each model and
reads the LEF and the written constraints::

    build/views/pgen.lef: 203 of 203 signal pins, VDD on M8 M9 (14 shapes), VSS on M8 M9 (15 shapes),
        obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
    build/views/pgen_SS.lib: 203 pins, arcs by type: combinational 1, hold_rising 130, max_clock_tree_path 3,
        min_clock_tree_path 3, min_pulse_width 3, minimum_period 3, rising_edge 71, setup_rising 130;
        0 expected arcs missing
    constant by case analysis, so without arcs: scan_en
    PASS views: every port of 203 has its arcs in 3 Liberty files, LEF complete
    PASS sdc: no source and no sign-off helper in pgen_func.sdc pgen_shift.sdc

TT and FF count the same. The check failed, and stopped ``make views``, on a
model without the setup arc of ``seq_data[12]`` and on a func file with a
``source`` line. It also failed on a model cut short and on a LEF without
obstructions. Read again at SS, both written files give the same slack at
all 203 ports as the project's constraints. At TT and FF sign-off counts the
budgets from other registers near the mean, which moves ``scan_out[0]`` by up
to 5.3 ps (TT) and 8.3 ps (FF).

Read-back
---------

Two copies (``rf0``, ``rf1``) under a top ``pgen_pair`` read only the block's
LEF and Liberty, plus the kit's cells. The block's own budgets are put on the
top's ports, counted from the reference arrivals that the views give. Each
corner is timed in a session of its own against the routed block timed flat
with that corner's SPEF, both with the block's 5% derates. The two copies
agree to 0.0 ps. Read-back less flat, in ps:

======  =================  ===============  =================  ============
corner  lanes, offsets     clk_fwd arrival  other ports, rest  resets setup
======  =================  ===============  =================  ============
SS      -28.7 to +28.9     -0.1 / +0.2      -0.5 to +0.2       +77 to +115
TT      -20.3 to +20.5     -0.1 / +0.2      -0.4 to +0.2       +57 to +86
FF      -16.2 to +16.3     -0.1 / +0.2      -0.4 to +0.2       +46 to +71
======  =================  ===============  =================  ============

Two terms explain every difference over a few ps. The top counts a budget
from the mean arrival of the block's reference register, where the flat block
takes the late arrival for setup and the early one for hold (half the spread:
clk_cfg 7.3, clk_core 15.6, clk_seq 6.8 ps at SS). The flat block also
credits the clock path that an output shares with its reference register, or
a lane with ``clk_fwd`` (28.4 ps at SS, 15.9 ps at FF), which a model cannot
see. What is left is at most 0.5 ps, against the 3 ps at which the read-back
fails. It did fail on a model whose ``seq_data[12]`` setup arc was raised by
10 ps. The resets are bounded in the block by a maximum delay that ignores
clock latency, while the model's setup arcs include it, so the read-back
shows 46 to 115 ps more slack there.

::

    Lanes against the lane table, offsets from the clk_fwd edge with the derates (SS)
    29 x 4  table -15.9 to +17.4  flat -15.9 to +17.4  read-back -44.5 to +46.3  credit +28.4
    The largest offset in the read-back is 46.3 ps, outside the window of 35 ps.
    PASS read-back SS: views within 0.5 ps of flat timing once the reference arrival and
        common-path credit are counted; copies agree

Flat timing reproduces the lane table to 0.1 ps at SS and FF. A chip that
times the lanes from the models reads up to 46.3 ps at SS, so the lane window
must come from the lane table or from flat timing of the netlist with its
SPEF. The integration notes say so.

Without derates, the inputs read 4 to 14 ps less slack than flat and the
outputs up to 6 ps more. The models keep the block's derates in their setup
and hold arcs, while the clock-to-output arcs are nominal. A chip should
therefore derate only the copies' cell delays.

Not covered: no model is written for the shift mode. The change of
``scan_en`` between shift and capture is not timed, since both modes hold it
constant. The three SPEF files come from one set of RC rules, and two nets
split their resistance differently between extraction runs, with equal net
totals.
