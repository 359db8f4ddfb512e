include = "signoff/feedline.limits.toml"
design = "designs/feedline.json"

[files]
synth = "build/feedline/1_synth.v"
def = "build/feedline/6_finish.def"
gds = "build/feedline/6_finish.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/feedline_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feedline_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and the port is kept so that every level has the same test interface"
