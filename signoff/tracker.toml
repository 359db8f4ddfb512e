include = "signoff/tracker.limits.toml"
design = "design.json"

[files]
synth = "build/tracker/1_synth.v"
def = "build/tracker/6_finish.def"
gds = "build/tracker/6_finish.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "feedline"
lef = "build/feedline/views/feedline.lef"
gds = "build/feedline/views/feedline.gds"
lib = { slow = "build/feedline/views/feedline_slow.lib", typical = "build/feedline/views/feedline_typ.lib", fast = "build/feedline/views/feedline_fast.lib" }

# The chip's grid joins the TopMetal2 straps where they leave the strip, so
# every strap is fed at its west and east ends. Each partition counts with
# the power of its own whole sign-off run.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 8.92], ["TopMetal2", 5915.0, 8.92],
  ["TopMetal2", 1.0, 8.92], ["TopMetal2", 5915.0, 8.92],
  ["TopMetal2", 1.0, 69.66], ["TopMetal2", 5915.0, 69.66],
  ["TopMetal2", 1.0, 129.66], ["TopMetal2", 5915.0, 129.66],
  ["TopMetal2", 1.0, 189.66], ["TopMetal2", 5915.0, 189.66],
  ["TopMetal2", 1.0, 249.66], ["TopMetal2", 5915.0, 249.66],
  ["TopMetal2", 1.0, 309.66], ["TopMetal2", 5915.0, 309.66],
  ["TopMetal2", 1.0, 369.66], ["TopMetal2", 5915.0, 369.66],
  ["TopMetal2", 1.0, 429.66], ["TopMetal2", 5915.0, 429.66],
  ["TopMetal2", 1.0, 489.66], ["TopMetal2", 5915.0, 489.66],
  ["TopMetal2", 1.0, 549.66], ["TopMetal2", 5915.0, 549.66],
  ["TopMetal2", 1.0, 609.66], ["TopMetal2", 5915.0, 609.66],
  ["TopMetal2", 1.0, 669.66], ["TopMetal2", 5915.0, 669.66],
  ["TopMetal2", 1.0, 729.66], ["TopMetal2", 5915.0, 729.66],
  ["TopMetal2", 1.0, 789.66], ["TopMetal2", 5915.0, 789.66],
  ["TopMetal2", 1.0, 849.66], ["TopMetal2", 5915.0, 849.66],
  ["TopMetal2", 1.0, 909.66], ["TopMetal2", 5915.0, 909.66],
  ["TopMetal2", 1.0, 969.66], ["TopMetal2", 5915.0, 969.66],
  ["TopMetal2", 1.0, 1029.66], ["TopMetal2", 5915.0, 1029.66],
  ["TopMetal2", 1.0, 1089.66], ["TopMetal2", 5915.0, 1089.66],
  ["TopMetal2", 1.0, 1149.66], ["TopMetal2", 5915.0, 1149.66],
]
sources.VSS = [
  ["TopMetal2", 1.0, 2.42], ["TopMetal2", 5915.0, 2.42],
  ["TopMetal2", 1.0, 2.42], ["TopMetal2", 5915.0, 2.42],
  ["TopMetal2", 1.0, 54.66], ["TopMetal2", 5915.0, 54.66],
  ["TopMetal2", 1.0, 114.66], ["TopMetal2", 5915.0, 114.66],
  ["TopMetal2", 1.0, 174.66], ["TopMetal2", 5915.0, 174.66],
  ["TopMetal2", 1.0, 234.66], ["TopMetal2", 5915.0, 234.66],
  ["TopMetal2", 1.0, 294.66], ["TopMetal2", 5915.0, 294.66],
  ["TopMetal2", 1.0, 354.66], ["TopMetal2", 5915.0, 354.66],
  ["TopMetal2", 1.0, 414.66], ["TopMetal2", 5915.0, 414.66],
  ["TopMetal2", 1.0, 474.66], ["TopMetal2", 5915.0, 474.66],
  ["TopMetal2", 1.0, 534.66], ["TopMetal2", 5915.0, 534.66],
  ["TopMetal2", 1.0, 594.66], ["TopMetal2", 5915.0, 594.66],
  ["TopMetal2", 1.0, 654.66], ["TopMetal2", 5915.0, 654.66],
  ["TopMetal2", 1.0, 714.66], ["TopMetal2", 5915.0, 714.66],
  ["TopMetal2", 1.0, 774.66], ["TopMetal2", 5915.0, 774.66],
  ["TopMetal2", 1.0, 834.66], ["TopMetal2", 5915.0, 834.66],
  ["TopMetal2", 1.0, 894.66], ["TopMetal2", 5915.0, 894.66],
  ["TopMetal2", 1.0, 954.66], ["TopMetal2", 5915.0, 954.66],
  ["TopMetal2", 1.0, 1014.66], ["TopMetal2", 5915.0, 1014.66],
  ["TopMetal2", 1.0, 1074.66], ["TopMetal2", 5915.0, 1074.66],
  ["TopMetal2", 1.0, 1134.66], ["TopMetal2", 5915.0, 1134.66],
]

# The extra rules take about twelve minutes at the top, so every whole run
# includes them, although a release run leaves them out above 10,000 cells.
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_host.host_request", "u_ring_master.core_acknowledge", "u_sequencer.core_ready"]
reason = "four-phase handshake levels and the core ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_host.host_write", "u_ring_host.host_address", "u_ring_host.host_wdata"]
reason = "request fields held in ring_clk while the request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.core_rdata", "u_ring_master.core_error"]
reason = "response fields held in clk while the acknowledge level is high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

# scan ports, and the functional ports in shift mode, which the specification's limits leave out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "iq_*"
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "retune_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "mod_*"
modes = ["shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# coverage
[[coverage.exclude]]
module = "ring_node"
text = ["default: ;"]
reason = "a register write needs a writable offset, and each of the four writable offsets has its own case item"

[[coverage.exclude]]
module = "frame_buffer"
text = ["if (held_valid[update_lane]) begin"]
reason = "period ends pass through a lane's tones in tone order, so an even tone's update is followed by its odd partner's or by none, and another even update of that lane comes only after the held one has been written"
