# clock
create_clock -name clk -period 6.060 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable and test mode are static in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# iq samples, straight from the tracker's south pins
set_input_delay {*}$core -max 3.0 [get_ports {iq_valid* iq_sync* iq_i* iq_q*}]
set_input_delay {*}$core -min 0.0 [get_ports {iq_valid* iq_sync* iq_i* iq_q*}]

# bus channel inputs, launched by top registers at the east end
set_input_delay {*}$core -max 3.8 [get_ports {seq_* rt_credit rt_sent rn_in_* rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {seq_* rt_credit rt_sent rn_in_* rst_n}]

# bus channel outputs, captured by top registers at the east end
set_output_delay {*}$core -max 3.8 [get_ports {rt_valid rt_data* fb_* rn_out_*}]
set_output_delay {*}$core -min 0.0 [get_ports {rt_valid rt_data* fb_* rn_out_*}]

# scan chains, from and to the neighbours or the tracker's scan pins
set_input_delay {*}$core -max 3.8 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.8 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
