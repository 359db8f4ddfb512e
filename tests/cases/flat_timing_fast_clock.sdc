# clk at 3 ns, under half the design's period, so setup must fail
create_clock -name clk -period 3.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_clock_groups -asynchronous -group clk -group ring_clk
