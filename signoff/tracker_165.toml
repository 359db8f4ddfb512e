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
  ["TopMetal2", 1.0, 54.78], ["TopMetal2", 5915.0, 54.78],
  ["TopMetal2", 1.0, 114.78], ["TopMetal2", 5915.0, 114.78],
  ["TopMetal2", 1.0, 174.78], ["TopMetal2", 5915.0, 174.78],
  ["TopMetal2", 1.0, 234.78], ["TopMetal2", 5915.0, 234.78],
  ["TopMetal2", 1.0, 294.78], ["TopMetal2", 5915.0, 294.78],
  ["TopMetal2", 1.0, 354.78], ["TopMetal2", 5915.0, 354.78],
  ["TopMetal2", 1.0, 414.78], ["TopMetal2", 5915.0, 414.78],
  ["TopMetal2", 1.0, 474.78], ["TopMetal2", 5915.0, 474.78],
  ["TopMetal2", 1.0, 534.78], ["TopMetal2", 5915.0, 534.78],
  ["TopMetal2", 1.0, 594.78], ["TopMetal2", 5915.0, 594.78],
  ["TopMetal2", 1.0, 654.78], ["TopMetal2", 5915.0, 654.78],
  ["TopMetal2", 1.0, 714.78], ["TopMetal2", 5915.0, 714.78],
  ["TopMetal2", 1.0, 774.78], ["TopMetal2", 5915.0, 774.78],
  ["TopMetal2", 1.0, 834.78], ["TopMetal2", 5915.0, 834.78],
  ["TopMetal2", 1.0, 894.78], ["TopMetal2", 5915.0, 894.78],
  ["TopMetal2", 1.0, 954.78], ["TopMetal2", 5915.0, 954.78],
  ["TopMetal2", 1.0, 1014.78], ["TopMetal2", 5915.0, 1014.78],
  ["TopMetal2", 1.0, 1074.78], ["TopMetal2", 5915.0, 1074.78],
  ["TopMetal2", 1.0, 1136.78], ["TopMetal2", 5915.0, 1136.78],
]
sources.VSS = [
  ["TopMetal2", 1.0, 1.92], ["TopMetal2", 5915.0, 1.92],
  ["TopMetal2", 1.0, 35.78], ["TopMetal2", 5915.0, 35.78],
  ["TopMetal2", 1.0, 95.78], ["TopMetal2", 5915.0, 95.78],
  ["TopMetal2", 1.0, 155.78], ["TopMetal2", 5915.0, 155.78],
  ["TopMetal2", 1.0, 215.78], ["TopMetal2", 5915.0, 215.78],
  ["TopMetal2", 1.0, 275.78], ["TopMetal2", 5915.0, 275.78],
  ["TopMetal2", 1.0, 335.78], ["TopMetal2", 5915.0, 335.78],
  ["TopMetal2", 1.0, 395.78], ["TopMetal2", 5915.0, 395.78],
  ["TopMetal2", 1.0, 455.78], ["TopMetal2", 5915.0, 455.78],
  ["TopMetal2", 1.0, 515.78], ["TopMetal2", 5915.0, 515.78],
  ["TopMetal2", 1.0, 575.78], ["TopMetal2", 5915.0, 575.78],
  ["TopMetal2", 1.0, 635.78], ["TopMetal2", 5915.0, 635.78],
  ["TopMetal2", 1.0, 695.78], ["TopMetal2", 5915.0, 695.78],
  ["TopMetal2", 1.0, 755.78], ["TopMetal2", 5915.0, 755.78],
  ["TopMetal2", 1.0, 815.78], ["TopMetal2", 5915.0, 815.78],
  ["TopMetal2", 1.0, 875.78], ["TopMetal2", 5915.0, 875.78],
  ["TopMetal2", 1.0, 935.78], ["TopMetal2", 5915.0, 935.78],
  ["TopMetal2", 1.0, 995.78], ["TopMetal2", 5915.0, 995.78],
  ["TopMetal2", 1.0, 1055.78], ["TopMetal2", 5915.0, 1055.78],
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
