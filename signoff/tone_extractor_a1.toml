include = "signoff/tone_extractor_lp.limits.toml"
design = "build/release_1_4/src/design.json"

# METAL REVISION A1
# Release 1.4 (its reverse-patched copy of rtl/, and the bench) as a metal-only change of A0's routed
# layout: spare cells take the patch of the SIG-B decode and the ID version, no cell moves, is
# added or removed, and only the nets whose pins changed are routed again (scripts/metal.mk).
[files]
synth = "build/tone_extractor_a1/synth/tone_extractor.v"
def = "build/tone_extractor_a1/final.def"
gds = "build/tone_extractor_a1/final.gds"

[frozen]
start = "build/tone_extractor_a0/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.4 changes only metal and via masks of A0: every cell, fill included, stays where A0 placed it, and the pins and outline stay"

# A metal-only change adds, removes and moves no cell. The routing trial on A0 rerouted exactly the
# nets whose pins it changed (6 of 6), so the goal on rerouted nets is the patch's count of changed
# nets (build/tone_extractor_a1/metal_nets.txt), with nothing for moved neighbours.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/sram_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/sram_checks.sdc"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req", "u_decoder.rx_active", "u_decoder.rx_armed", "u_decoder.rx_alive", "u_decoder.tgl_alloc", "u_decoder.tgl_frame", "u_decoder.tgl_nomap", "u_decoder.u_commit.commit_ack", "u_apb.u_nomap_sync.q", "u_apb.u_frame_sync.q", "u_apb.u_alloc_sync.q"]
reason = "single-bit levels and toggles, each sampled by a two-flop synchroniser of the receiving clock; the APB side's synchronised copy of each interrupt toggle returns to the rx domain the same way"

[[crossing]]
scheme = "qualified"
from = ["u_apb.tbl_user", "u_apb.tbl_gain", "u_apb.tbl_count", "u_apb.commit_build"]
reason = "the rx side loads the APB tables and commit settings only after the commit request has passed its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "apb_presetn"]
modes = ["func"]
reason = "with test_mode low each reset pin is sampled only by the first stage of its own two-flop synchroniser"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address whose two low bits the interface ignores, since every register is a whole word"

# SPARE CELLS
# The spare cells (spare_*) have every input tied and no output connected. Sign-off's structure check
# finds nothing in them, and an allowance for them fails as matching no finding (run a0-allow-1), so
# none is listed.

# BUMP SITES
# Written by flow/bumps.tcl from the floorplan DEF: each rail's bumps on a 50 um grid, VSS
# 25 um off VDD in both directions, fed on every M9 strap of the rail under each bump.
[power]
sources.VDD = [["M9", 41.960, 40.400], ["M9", 95.960, 40.400], ["M9", 85.160, 40.400], ["M9", 139.160, 40.400], ["M9", 193.160, 40.400], ["M9", 247.160, 40.400], ["M9", 236.360, 40.400], ["M9", 41.960, 90.400], ["M9", 95.960, 90.400], ["M9", 85.160, 90.400], ["M9", 139.160, 90.400], ["M9", 193.160, 90.400], ["M9", 247.160, 90.400], ["M9", 236.360, 90.400], ["M9", 41.960, 140.400], ["M9", 95.960, 140.400], ["M9", 85.160, 140.400], ["M9", 139.160, 140.400], ["M9", 193.160, 140.400], ["M9", 247.160, 140.400], ["M9", 236.360, 140.400], ["M9", 41.960, 190.400], ["M9", 95.960, 190.400], ["M9", 85.160, 190.400], ["M9", 139.160, 190.400], ["M9", 193.160, 190.400], ["M9", 247.160, 190.400], ["M9", 236.360, 190.400], ["M9", 41.960, 240.400], ["M9", 95.960, 240.400], ["M9", 85.160, 240.400], ["M9", 139.160, 240.400], ["M9", 193.160, 240.400], ["M9", 247.160, 240.400], ["M9", 236.360, 240.400]]
sources.VSS = [["M9", 14.960, 15.400], ["M9", 68.960, 15.400], ["M9", 58.160, 15.400], ["M9", 122.960, 15.400], ["M9", 112.160, 15.400], ["M9", 166.160, 15.400], ["M9", 220.160, 15.400], ["M9", 209.360, 15.400], ["M9", 263.360, 15.400], ["M9", 14.960, 65.400], ["M9", 68.960, 65.400], ["M9", 58.160, 65.400], ["M9", 122.960, 65.400], ["M9", 112.160, 65.400], ["M9", 166.160, 65.400], ["M9", 220.160, 65.400], ["M9", 209.360, 65.400], ["M9", 263.360, 65.400], ["M9", 14.960, 115.400], ["M9", 68.960, 115.400], ["M9", 58.160, 115.400], ["M9", 122.960, 115.400], ["M9", 112.160, 115.400], ["M9", 166.160, 115.400], ["M9", 220.160, 115.400], ["M9", 209.360, 115.400], ["M9", 263.360, 115.400], ["M9", 14.960, 165.400], ["M9", 68.960, 165.400], ["M9", 58.160, 165.400], ["M9", 122.960, 165.400], ["M9", 112.160, 165.400], ["M9", 166.160, 165.400], ["M9", 220.160, 165.400], ["M9", 209.360, 165.400], ["M9", 263.360, 165.400], ["M9", 14.960, 215.400], ["M9", 68.960, 215.400], ["M9", 58.160, 215.400], ["M9", 122.960, 215.400], ["M9", 112.160, 215.400], ["M9", 166.160, 215.400], ["M9", 220.160, 215.400], ["M9", 209.360, 215.400], ["M9", 263.360, 215.400], ["M9", 14.960, 265.400], ["M9", 68.960, 265.400], ["M9", 58.160, 265.400], ["M9", 122.960, 265.400], ["M9", 112.160, 265.400], ["M9", 166.160, 265.400], ["M9", 220.160, 265.400], ["M9", 209.360, 265.400], ["M9", 263.360, 265.400]]
