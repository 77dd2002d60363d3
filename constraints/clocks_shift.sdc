# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fwd
# the forwarded clock is kept in shift, so that the lane ports see the same clock network as in func
create_generated_clock -name clk_fwd -source [get_ports clk_core] -divide_by 1 [get_ports clk_fwd]
set_clock_uncertainty -setup 30 [get_clocks clk_fwd]
set_clock_uncertainty -hold 8 [get_clocks clk_fwd]

# clk_seq
create_clock -name clk_seq -period 10000 [get_ports clk_seq]
set_clock_uncertainty -setup 40 [get_clocks clk_seq]
set_clock_uncertainty -hold 8 [get_clocks clk_seq]

# clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# the tester holds every raw reset inactive while it shifts
set_case_analysis 1 [get_ports {rst_core_n rst_seq_n rst_cfg_n}]
