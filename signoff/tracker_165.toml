include = "signoff/tracker_165.limits.toml"
design = "design_165.json"

[files]
synth = "build/tracker_165/1_synth.v"
def = "build/tracker_165/6_finish.def"
gds = "build/tracker_165/6_finish.gds"

# the kit update: Metal1 to Metal5 capacitance raised by 12% in the
# technology LEF and the extraction rules
[platform]
lef = ["build/kit_eco/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
rcx = "build/kit_eco/ihp-sg13g2/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
rcx = "build/kit_eco/ihp-sg13g2/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
rcx = "build/kit_eco/ihp-sg13g2/IHP_rcx_patterns.rules"

[frozen]
start = "build/tracker/6_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 165 MHz grade is a new layout of the top at a 6.060 ns core clock, synthesized from the patched RTL and built on the updated kit around the grade's partitions, and it drops into the same slot of the chip, so the netlist, the placement, the wires and the clock tree change while the ports, pin shapes, pin order and outline stay as frozen"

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

# the grade's partition, which must pass its own sign-off first
[[macro]]
name = "feedline"
lef = "build/feedline_165/views/feedline.lef"
gds = "build/feedline_165/views/feedline.gds"
lib = { slow = "build/feedline_165/views/feedline_slow.lib", typical = "build/feedline_165/views/feedline_typ.lib", fast = "build/feedline_165/views/feedline_fast.lib" }
report = "build/signoff/feedline_165/report.json"

# The chip's grid joins the TopMetal2 straps where they leave the strip, so
# every strap is fed at its west and east ends. Each partition counts with
# the power of its own whole sign-off run.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 7.42], ["TopMetal2", 5915.0, 7.42],
  ["TopMetal2", 1.0, 56.78], ["TopMetal2", 5915.0, 56.78],
  ["TopMetal2", 1.0, 116.78], ["TopMetal2", 5915.0, 116.78],
  ["TopMetal2", 1.0, 176.78], ["TopMetal2", 5915.0, 176.78],
  ["TopMetal2", 1.0, 236.78], ["TopMetal2", 5915.0, 236.78],
  ["TopMetal2", 1.0, 296.78], ["TopMetal2", 5915.0, 296.78],
  ["TopMetal2", 1.0, 356.78], ["TopMetal2", 5915.0, 356.78],
  ["TopMetal2", 1.0, 416.78], ["TopMetal2", 5915.0, 416.78],
  ["TopMetal2", 1.0, 476.78], ["TopMetal2", 5915.0, 476.78],
  ["TopMetal2", 1.0, 536.78], ["TopMetal2", 5915.0, 536.78],
  ["TopMetal2", 1.0, 596.78], ["TopMetal2", 5915.0, 596.78],
  ["TopMetal2", 1.0, 656.78], ["TopMetal2", 5915.0, 656.78],
  ["TopMetal2", 1.0, 716.78], ["TopMetal2", 5915.0, 716.78],
  ["TopMetal2", 1.0, 776.78], ["TopMetal2", 5915.0, 776.78],
  ["TopMetal2", 1.0, 836.78], ["TopMetal2", 5915.0, 836.78],
  ["TopMetal2", 1.0, 896.78], ["TopMetal2", 5915.0, 896.78],
  ["TopMetal2", 1.0, 956.78], ["TopMetal2", 5915.0, 956.78],
  ["TopMetal2", 1.0, 1016.78], ["TopMetal2", 5915.0, 1016.78],
  ["TopMetal2", 1.0, 1076.78], ["TopMetal2", 5915.0, 1076.78],
  ["TopMetal2", 1.0, 1136.78], ["TopMetal2", 5915.0, 1136.78],
]
sources.VSS = [
  ["TopMetal2", 1.0, 1.92], ["TopMetal2", 5915.0, 1.92],
  ["TopMetal2", 1.0, 41.78], ["TopMetal2", 5915.0, 41.78],
  ["TopMetal2", 1.0, 101.78], ["TopMetal2", 5915.0, 101.78],
  ["TopMetal2", 1.0, 161.78], ["TopMetal2", 5915.0, 161.78],
  ["TopMetal2", 1.0, 221.78], ["TopMetal2", 5915.0, 221.78],
  ["TopMetal2", 1.0, 281.78], ["TopMetal2", 5915.0, 281.78],
  ["TopMetal2", 1.0, 341.78], ["TopMetal2", 5915.0, 341.78],
  ["TopMetal2", 1.0, 401.78], ["TopMetal2", 5915.0, 401.78],
  ["TopMetal2", 1.0, 461.78], ["TopMetal2", 5915.0, 461.78],
  ["TopMetal2", 1.0, 521.78], ["TopMetal2", 5915.0, 521.78],
  ["TopMetal2", 1.0, 581.78], ["TopMetal2", 5915.0, 581.78],
  ["TopMetal2", 1.0, 641.78], ["TopMetal2", 5915.0, 641.78],
  ["TopMetal2", 1.0, 701.78], ["TopMetal2", 5915.0, 701.78],
  ["TopMetal2", 1.0, 761.78], ["TopMetal2", 5915.0, 761.78],
  ["TopMetal2", 1.0, 821.78], ["TopMetal2", 5915.0, 821.78],
  ["TopMetal2", 1.0, 881.78], ["TopMetal2", 5915.0, 881.78],
  ["TopMetal2", 1.0, 941.78], ["TopMetal2", 5915.0, 941.78],
  ["TopMetal2", 1.0, 1001.78], ["TopMetal2", 5915.0, 1001.78],
  ["TopMetal2", 1.0, 1061.78], ["TopMetal2", 5915.0, 1061.78],
  ["TopMetal2", 1.0, 1121.78], ["TopMetal2", 5915.0, 1121.78],
]

# The extra rules take about twelve minutes at the top, so every whole run
# includes them, although a release run leaves them out above 10,000 cells.
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/tracker_165_func.sdc"]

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
