# Hold trim ECO of release 2.0, in ps and um, on the flow's extraction of the routed design. Sign-off read 2.9 ps
# of hold at FF on u_regs.tbl_gen_wdata[31] into the write data of voices 0 and 1 (run r35), the flow 3.9 ps;
# flat timing of a chip may read a block's inner hold a few ps worse than the block alone, so the stage mends
# every endpoint under 10 ps. Setup on those paths has over 400 ps at SS.
set hold_trim_margin 10
# the delay cell: the smallest LVT buffer that the flow's repair may use
set hold_trim_cell BUFx2_ASAP7_75t_L
# how far west of the westmost late load the cell is asked for, before legalization
set hold_trim_offset 1.5
# a trim that needs more cells than this is no trim, and stops
set hold_trim_max_cells 12
# the worst hold after the trim, on the flow's extraction, below which the stage fails
set hold_trim_floor 8

# detailed route of the changed nets
set hold_trim_route_seed 0
