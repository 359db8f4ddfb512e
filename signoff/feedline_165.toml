include = "signoff/feedline_165.limits.toml"
design = "designs/feedline_165.json"

[files]
synth = "build/feedline_165/1_synth.v"
def = "build/feedline_165/6_finish.def"
gds = "build/feedline_165/6_finish.gds"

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
start = "build/feedline/6_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 165 MHz grade is a new layout of the partition at a 6.060 ns core clock, synthesized from the patched RTL and built on the updated kit, and it drops into the same slot of the tracker, so the netlist, the placement, the wires and the clock tree change while the ports, pin shapes, pin order and outline stay as frozen"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the frame buffer's SRAM, which the top-level bench needs around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/feedline_165_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feedline_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# port budgets of the partition, derived from the top's timing across the bus channel
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "iq_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "seq_*"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "rt_*"
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "fb_*"
output_ns = [0.0, 3.8]

[[timing.port]]
name = "rn_*"
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# coverage
[[coverage.exclude]]
module = "ring_node"
text = ["default: ;"]
reason = "a register write needs a writable offset, and each of the four writable offsets has its own case item"
