# Release 1.2: a new layout of the same netlist on the outline, pins and floorplan of release 1.0, with spare
# clusters, decap and the lane cells of release 1.1. The same locked limits; modes, ports, memories, scan and
# crossings as in signoff/pgen.toml, which signs off release 1.0.
include = "signoff/pgen.limits.toml"
# the sources of releases 1.0 to 1.2: the tree with the fix of eco/ reversed, which make writes (make base)
design = "build/release-1.2/design.json"
patience = 3

[files]
synth = "build/synth/pgen.v"
def = "build/flow-1.2/13_final.def"
gds = "build/flow-1.2/final.gds"

# Against the routed layout of release 1.1: the ports, pin shapes, pin order and outline stand, so that 1.2 drops
# into the place of 1.1. Logic is not kept. Timing repair of the new layout restructures gates otherwise than in
# 1.1 (3452 changes, such as its remap cells), and against the 1.2 layout with its spares taken out the check
# reads the tied spare gates as no change but the 76 spare flops as added registers (run r23). The function of
# the netlist is proved by the equiv check instead.
[frozen]
start = "build/flow/lane_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of the release 1.1 netlist that integration must be able to drop in"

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
