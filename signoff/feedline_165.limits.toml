# feedline at the 165 MHz speed grade: the partition, placed four times in the tracker
kind = "block"
kit = "ihp-sg13g2"

# planned 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# 3% static drop per rail, shared out: 2.0% in the partition, 1.0% in the tracker
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 165 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.060
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# workload power at the typical corner, within the partition's share of the
# 260 mW that the chip allots the tracker at this grade (4 x 57.5 mW, and
# 30 mW for the top's own logic)
[[goal]]
figure = "power_mw"
max = 57.5
