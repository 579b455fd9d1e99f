include = "signoff/tone_extractor.limits.toml"
design = "design.json"

[files]
synth = "build/tone_extractor/synth/tone_extractor.v"
def = "build/tone_extractor/final.def"
gds = "build/tone_extractor/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# BUMP SITES
# Written by flow/bumps.tcl from the floorplan DEF: each rail's bumps on a 50 um grid, VSS
# 25 um off VDD in both directions, fed on every M9 strap of the rail under each bump.
[power]
sources.VDD = [["M9", 41.960, 42.560], ["M9", 95.960, 42.560], ["M9", 85.160, 42.560], ["M9", 149.960, 42.560], ["M9", 139.160, 42.560], ["M9", 193.160, 42.560], ["M9", 247.160, 42.560], ["M9", 236.360, 42.560], ["M9", 41.960, 92.560], ["M9", 95.960, 92.560], ["M9", 85.160, 92.560], ["M9", 149.960, 92.560], ["M9", 139.160, 92.560], ["M9", 193.160, 92.560], ["M9", 247.160, 92.560], ["M9", 236.360, 92.560], ["M9", 41.960, 142.560], ["M9", 95.960, 142.560], ["M9", 85.160, 142.560], ["M9", 149.960, 142.560], ["M9", 139.160, 142.560], ["M9", 193.160, 142.560], ["M9", 247.160, 142.560], ["M9", 236.360, 142.560], ["M9", 41.960, 192.560], ["M9", 95.960, 192.560], ["M9", 85.160, 192.560], ["M9", 149.960, 192.560], ["M9", 139.160, 192.560], ["M9", 193.160, 192.560], ["M9", 247.160, 192.560], ["M9", 236.360, 192.560], ["M9", 41.960, 242.560], ["M9", 95.960, 242.560], ["M9", 85.160, 242.560], ["M9", 149.960, 242.560], ["M9", 139.160, 242.560], ["M9", 193.160, 242.560], ["M9", 247.160, 242.560], ["M9", 236.360, 242.560]]
sources.VSS = [["M9", 14.960, 17.560], ["M9", 68.960, 17.560], ["M9", 122.960, 17.560], ["M9", 112.160, 17.560], ["M9", 166.160, 17.560], ["M9", 220.160, 17.560], ["M9", 274.160, 17.560], ["M9", 263.360, 17.560], ["M9", 14.960, 67.560], ["M9", 68.960, 67.560], ["M9", 122.960, 67.560], ["M9", 112.160, 67.560], ["M9", 166.160, 67.560], ["M9", 220.160, 67.560], ["M9", 274.160, 67.560], ["M9", 263.360, 67.560], ["M9", 14.960, 117.560], ["M9", 68.960, 117.560], ["M9", 122.960, 117.560], ["M9", 112.160, 117.560], ["M9", 166.160, 117.560], ["M9", 220.160, 117.560], ["M9", 274.160, 117.560], ["M9", 263.360, 117.560], ["M9", 14.960, 167.560], ["M9", 68.960, 167.560], ["M9", 122.960, 167.560], ["M9", 112.160, 167.560], ["M9", 166.160, 167.560], ["M9", 220.160, 167.560], ["M9", 274.160, 167.560], ["M9", 263.360, 167.560], ["M9", 14.960, 217.560], ["M9", 68.960, 217.560], ["M9", 122.960, 217.560], ["M9", 112.160, 217.560], ["M9", 166.160, 217.560], ["M9", 220.160, 217.560], ["M9", 274.160, 217.560], ["M9", 263.360, 217.560], ["M9", 14.960, 267.560], ["M9", 68.960, 267.560], ["M9", 122.960, 267.560], ["M9", 112.160, 267.560], ["M9", 166.160, 267.560], ["M9", 220.160, 267.560], ["M9", 274.160, 267.560], ["M9", 263.360, 267.560]]
