kind = "block"
kit = "asap7"
cells = 100000   # twice the planned size of about 50,000 placed instances

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8888   # crossings and asynchronous inputs: at most one clk_core period, the Gray pointer bound

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

# lanes are compared with clk_fwd on the same clk_core edge, so cycle-to-cycle jitter is common to both;
# the 8 ps hold figure is applied on both sides of the window instead of the 30 ps setup figure
[[timing.clock]]
name = ["clk_fwd"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.008]

[[timing.clock]]
name = ["clk_seq"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz, each domain keeping its own uncertainty
[[timing.clock]]
name = ["clk_core", "clk_fwd"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_seq"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# lanes and marker: edge-aligned, within 35 ps of the clk_fwd rising edge at the pins
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.035, -0.035]
against = "pin"

# scenario stream
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]

# register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.5]

# start trigger
[[timing.port]]
name = ["start"]
modes = ["func"]
input_ns = [0.0, 0.4]

# tester timing in shift: the specification gives none, so 30% of the 10 ns shift period is assumed
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clock sources
[[timing.port]]
name = ["clk_core", "clk_seq", "clk_cfg"]
driver = "BUFx4f_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 0.6
fakeram7_128x64 = 0.6
fakeregfile_128x64 = 0.6

# throughput of the rated periodic workload: one event every 4 cycles, none dropped
[[goal]]
figure = "bench_events_per_kcycle"
min = 250

[[goal]]
figure = "bench_late_events"
max = 0

# compact outline of release 3.0: 15% under the die of releases 1.0 to 2.0 (24,328 um2), same aspect ratio and edges
[[goal]]
figure = "die_area_um2"
max = 20679
