# the 1.25 GHz speed grade (release 2.0): every crossing bounded to one clk_core period of 0.8 ns
# scenario FIFO write side to read side
# gray pointers and the clear handshake cross through two-flop synchronizers, so the path is bounded to one clk_core period (0.8 ns) instead of timed
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_seq] -to [get_clocks clk_core]
# the synchronizer settles the crossing, so it has no hold relation
set_false_path -hold -from [get_clocks clk_seq] -to [get_clocks clk_core]

# scenario FIFO read side to write side
# the read pointer and the clear acknowledge cross through two-flop synchronizers, bounded like the write side
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_seq]
# the synchronizer settles the crossing, so it has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_seq]

# register port request into the core
# the request level crosses through a synchronizer and qualifies the held address and data, which are bounded to one clk_core period (0.8 ns)
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# the synchronizer settles the crossing, so it has no hold relation
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# register port acknowledge and read data back to clk_cfg
# the acknowledge level crosses through a synchronizer and qualifies the held read data, bounded to one clk_core period (0.8 ns)
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# the synchronizer settles the crossing, so it has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# raw resets
# the reset ports are asynchronous and enter two-flop synchronizers in every domain they reset, so they are bounded like a crossing
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_seq_n rst_cfg_n}]
