# tracker at the 165 MHz speed grade: the top level, holding four feedline partitions and the shared logic
kind = "block"
kit = "ihp-sg13g2"

# planned 20,000 cells of the top's own; the ceiling is twice that
cells = 40000

[limits]
# 3% static drop per rail, shared out: 1.0% in the tracker, 2.0% in each partition
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, 165 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.060
uncertainty_ns = [0.05, 0.2]

# ring clock, 20 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# environment of every port, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# IQ samples from the channelizer
[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 2.6]

# retune port to the synthesizer
[[timing.port]]
name = "retune_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# modulation step command to the synthesizer, the same neighbour as the retune port
[[timing.port]]
name = "mod_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# packetizer stream
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# host port of the register ring, on ring_clk
[[timing.port]]
name = "ring_req_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_rsp_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# every tone refreshed at 322 kHz (165 MHz / 512, rounded down)
[[goal]]
figure = "bench_tone_refresh_khz"
min = 322.0

# at most 20 cycles from a tone's last sample of a period at the partition port to its retune delta at the north edge
[[goal]]
figure = "bench_retune_latency_cycles"
max = 20

# the whole outline stays within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000

# workload power at the typical corner, partitions included, within the
# 260 mW that the chip allots the tracker at this grade
[[goal]]
figure = "power_mw"
max = 260.0
