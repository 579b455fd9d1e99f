include = "signoff/tone_extractor.limits.toml"
design = "build/release_1_1/src/design.json"

# RELEASE 1.1
# The short outline is laid out from release 1.1's patched netlist, the one that the full outline's
# ECO holds, and placed from the full outline's final placement. Its RTL, bench and runs are
# release 1.1's, the copy that make reverse-patches from rtl/, tb/ and design.json (make release-1.1-src).
[files]
synth = "build/tone_extractor_eco/synth/tone_extractor.v"
def = "build/tone_extractor_short/final.def"
gds = "build/tone_extractor_short/final.gds"

[frozen]
start = "build/tone_extractor_eco/final.def"
keep = ["logic", "pin_order"]
reason = "the short outline is release 1.1 of the full outline in a die trimmed at the south: only sizing, buffering and scan reordering may differ from the full outline's release 1.1 layout, and every pin keeps its edge and order"

[[goal]]
figure = "die_area_um2"
max = 75694.7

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

# BUMP SITES
# Written by flow/bumps.tcl from the floorplan DEF: each rail's bumps on a 50 um grid, VSS
# 25 um off VDD in both directions, fed on every M9 strap of the rail under each bump.
[power]
sources.VDD = [["M9", 41.960, 34.730], ["M9", 95.960, 34.730], ["M9", 85.160, 34.730], ["M9", 139.160, 34.730], ["M9", 193.160, 34.730], ["M9", 247.160, 34.730], ["M9", 236.360, 34.730], ["M9", 41.960, 84.730], ["M9", 95.960, 84.730], ["M9", 85.160, 84.730], ["M9", 139.160, 84.730], ["M9", 193.160, 84.730], ["M9", 247.160, 84.730], ["M9", 236.360, 84.730], ["M9", 41.960, 134.730], ["M9", 95.960, 134.730], ["M9", 85.160, 134.730], ["M9", 139.160, 134.730], ["M9", 193.160, 134.730], ["M9", 247.160, 134.730], ["M9", 236.360, 134.730], ["M9", 41.960, 184.730], ["M9", 95.960, 184.730], ["M9", 85.160, 184.730], ["M9", 139.160, 184.730], ["M9", 193.160, 184.730], ["M9", 247.160, 184.730], ["M9", 236.360, 184.730], ["M9", 41.960, 234.730], ["M9", 95.960, 234.730], ["M9", 85.160, 234.730], ["M9", 139.160, 234.730], ["M9", 193.160, 234.730], ["M9", 247.160, 234.730], ["M9", 236.360, 234.730]]
sources.VSS = [["M9", 14.960, 9.730], ["M9", 68.960, 9.730], ["M9", 58.160, 9.730], ["M9", 122.960, 9.730], ["M9", 112.160, 9.730], ["M9", 166.160, 9.730], ["M9", 220.160, 9.730], ["M9", 209.360, 9.730], ["M9", 263.360, 9.730], ["M9", 14.960, 59.730], ["M9", 68.960, 59.730], ["M9", 58.160, 59.730], ["M9", 122.960, 59.730], ["M9", 112.160, 59.730], ["M9", 166.160, 59.730], ["M9", 220.160, 59.730], ["M9", 209.360, 59.730], ["M9", 263.360, 59.730], ["M9", 14.960, 109.730], ["M9", 68.960, 109.730], ["M9", 58.160, 109.730], ["M9", 122.960, 109.730], ["M9", 112.160, 109.730], ["M9", 166.160, 109.730], ["M9", 220.160, 109.730], ["M9", 209.360, 109.730], ["M9", 263.360, 109.730], ["M9", 14.960, 159.730], ["M9", 68.960, 159.730], ["M9", 58.160, 159.730], ["M9", 122.960, 159.730], ["M9", 112.160, 159.730], ["M9", 166.160, 159.730], ["M9", 220.160, 159.730], ["M9", 209.360, 159.730], ["M9", 263.360, 159.730], ["M9", 14.960, 209.730], ["M9", 68.960, 209.730], ["M9", 58.160, 209.730], ["M9", 122.960, 209.730], ["M9", 112.160, 209.730], ["M9", 166.160, 209.730], ["M9", 220.160, 209.730], ["M9", 209.360, 209.730], ["M9", 263.360, 209.730], ["M9", 14.960, 259.730], ["M9", 68.960, 259.730], ["M9", 58.160, 259.730], ["M9", 122.960, 259.730], ["M9", 112.160, 259.730], ["M9", 166.160, 259.730], ["M9", 220.160, 259.730], ["M9", 209.360, 259.730], ["M9", 263.360, 259.730]]
