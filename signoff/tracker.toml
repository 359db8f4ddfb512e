include = "signoff/tracker.limits.toml"
design = "design.json"

[files]
synth = "build/tracker/1_synth.v"
def = "build/tracker/6_finish.def"
gds = "build/tracker/6_finish.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "feedline"
lef = "build/feedline/views/feedline.lef"
gds = "build/feedline/views/feedline.gds"
lib = { slow = "build/feedline/views/feedline_slow.lib", typical = "build/feedline/views/feedline_typ.lib", fast = "build/feedline/views/feedline_fast.lib" }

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
from = ["u_ring_master*req_level", "u_ring_master*ack_level", "u_ring_master*core_busy"]
reason = "four-phase handshake levels and the core busy flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master*req_hold_*", "u_ring_master*rsp_hold_*"]
reason = "request fields held in ring_clk while req is high, response fields held in clk while ack is high"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer released, so scan controls the flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in its own domain"
