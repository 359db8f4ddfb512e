# clocks
create_clock -name clk -period 6.060 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set ring [at_mean_arrival ring_clk]

# iq samples from the channelizer
set_input_delay {*}$core -max 2.6 [get_ports {iq_valid* iq_sync* iq_i* iq_q*}]
set_input_delay {*}$core -min 0.0 [get_ports {iq_valid* iq_sync* iq_i* iq_q*}]

# retune and modulation ports to the synthesizer
set_input_delay {*}$core -max 2.6 [get_ports retune_ready]
set_input_delay {*}$core -min 0.0 [get_ports retune_ready]
set_output_delay {*}$core -max 2.6 [get_ports {retune_valid retune_data* mod_valid mod_half}]
set_output_delay {*}$core -min 0.0 [get_ports {retune_valid retune_data* mod_valid mod_half}]

# packetizer stream
set_input_delay {*}$core -max 3.2 [get_ports pkt_ready]
set_input_delay {*}$core -min 0.0 [get_ports pkt_ready]
set_output_delay {*}$core -max 3.2 [get_ports {pkt_valid pkt_data* pkt_sof}]
set_output_delay {*}$core -min 0.0 [get_ports {pkt_valid pkt_data* pkt_sof}]

# register ring host port
set_input_delay {*}$ring -max 22.0 [get_ports {ring_req_valid ring_req_write ring_req_addr* ring_req_wdata* ring_rsp_ready}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_req_valid ring_req_write ring_req_addr* ring_req_wdata* ring_rsp_ready}]
set_output_delay {*}$ring -max 22.0 [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata* ring_rsp_error}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata* ring_rsp_error}]

# scan chains
# chain 40 holds the ring_clk flops, every other chain clk's
set core_chains {}
for {set chain 0} {$chain < 46} {incr chain} {
  if {$chain != 40} {
    lappend core_chains $chain
  }
}
set core_scan_in [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay {*}$core -max 1.3 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 1.3 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 1.3 [get_ports {scan_in[40]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[40]}]
set_output_delay {*}$ring -max 1.3 [get_ports {scan_out[40]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[40]}]

# resets, asserted asynchronously and released through synchronizers
set_input_delay 0.0 {*}$core [get_ports rst_n]
set_input_delay 0.0 {*}$ring [get_ports ring_rst_n]
# Only the assertion reaches the flops directly, so bound its arrival at the
# synchronizers to one clk period instead of timing recovery from the pin.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring crossing is a four-phase handshake whose fields stay still while
# the request is high, so they only have to settle within one clk period,
# before the synchronized request selects them.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The response fields stay still while the acknowledge is high and are bounded
# alike, to one clk period.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the request synchronizers stand in for hold into clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the acknowledge synchronizers stand in for hold into ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
