# the 1.25 GHz speed grade (release 2.0): clk_core and clk_fwd at 0.8 ns; every other clock as at 1.125 GHz
# clk_core
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fwd
# the lanes are judged against the forwarded clock at its own pin, so it is generated on the output port behind the gate
create_generated_clock -name clk_fwd -source [get_ports clk_core] -divide_by 1 [get_ports clk_fwd]
set_clock_uncertainty -setup 8 [get_clocks clk_fwd]
set_clock_uncertainty -hold 8 [get_clocks clk_fwd]

# clk_seq
create_clock -name clk_seq -period 1250 [get_ports clk_seq]
set_clock_uncertainty -setup 40 [get_clocks clk_seq]
set_clock_uncertainty -hold 8 [get_clocks clk_seq]

# clk_cfg
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# functional mode holds the scan multiplexers and clock gate test inputs off
set_case_analysis 0 [get_ports scan_en]
