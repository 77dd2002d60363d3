# Release 1.1: the lane window ECO (eco/lane_window.tcl) on the routed layout of release 1.0. The same locked
# limits; modes, ports, memories, scan and crossings as in signoff/pgen.toml, which signs off release 1.0.
include = "signoff/pgen.limits.toml"
# the sources of releases 1.0 to 1.2: the tree with the fix of eco/ reversed, which make writes (make base)
design = "build/release-1.2/design.json"
patience = 3

[files]
synth = "build/synth/pgen.v"
def = "build/flow/lane_eco.def"
gds = "build/flow/lane_eco.gds"

# The ECO changes only the lanes' and clk_fwd's cells after their common clock point; everything else of the
# release 1.0 database stands. Kept: ports, pin shapes and pin order, outline, logic (sizes and buffers only),
# placement of every other cell, and the clock tree (its cells, places and sinks).
# Not kept: netlist, since a delay buffer goes; base_layers, since 61 cells change master and fill is put back
# around them; wiring layers, since the router takes the 129 changed nets through the layers it needs.
# The except list is the ECO's own record of what it removed or moved (build/flow/lane_eco.changes): the delay
# buffer behind the gate goes; 28 port buffers move east by up to 0.43 um towards the row's end, where the grown
# launch register pushes them, and three launch registers move by up to 0.32 um in their rows.
[frozen]
start = "build/flow/13_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = [
    "fwd_delay_0",
    "output3778",
    "output3777",
    "output3776",
    "output3775",
    "u_out.launch_i_n\\[9\\]$_SDFF_PP1_",
    "output3787",
    "output3786",
    "u_out.launch_i_n\\[7\\]$_SDFF_PP1_",
    "output3785",
    "output3784",
    "u_out.launch_i_n\\[5\\]$_SDFF_PP1_",
    "output3782",
    "output3781",
    "output3780",
    "hold4339",
    "output3774",
    "hold4340",
    "output3792",
    "output3791",
    "output3790",
    "hold4338",
    "output3801",
    "output3800",
    "output3799",
    "output3798",
    "output3797",
    "output3796",
    "output3795",
    "output3794",
    "output3789",
    "output3788",
]
reason = "release 1.1 resizes the lane launch registers and port buffers, the delay buffers behind the clk_fwd gate and its port buffer, removes one of the three delay buffers, and puts the fill of the lane rows back"

# modes
[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/electrical.sdc", "constraints/interfaces_func.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/electrical.sdc", "constraints/interfaces_shift.sdc", "constraints/crossings.sdc"]

# scan ports in the functional mode, where the chains are not used: 30% of the chain clock's period, as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# memories; the kit ships no model of the tap SRAM and a register-file model with other ports
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_seq_n", "rst_cfg_n"]
modes = ["func"]
reason = "each raw reset enters a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_gray", "u_fifo.u_write.write_stop", "u_fifo.u_read.read_gray", "u_fifo.u_read.read_stop"]
reason = "FIFO Gray pointers and flush handshake levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cfg_req_level", "u_regs.core_ack_level"]
reason = "register port four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held_*", "u_regs.core_rdata"]
reason = "register port access and read data, held stable while the synchronized request or acknowledge qualifies them"

[power]
workload = "test=workload"
