include = "signoff/tone_extractor_compact.limits.toml"
design = "design.json"

# COMPACT OUTLINE
# Release 1.6's RTL laid out at 1.12 GHz in a 244.08 um square die, with the low-power layout's clock
# gates and spare-cell clusters.
[files]
synth = "build/tone_extractor_compact/synth/tone_extractor.v"
def = "build/tone_extractor_compact/final.def"
gds = "build/tone_extractor_compact/final.gds"

[frozen]
start = "build/tone_extractor_eco/final.def"
keep = ["pin_order"]
reason = "the compact outline keeps every pin on the full outline's edge and in its order, so the chip's channel routing keeps its pattern; the die and the pin positions are its own"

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
sources.VDD = [["M9", 9.560, 9.540], ["M9", 63.560, 9.540], ["M9", 52.760, 9.540], ["M9", 106.760, 9.540], ["M9", 160.760, 9.540], ["M9", 214.760, 9.540], ["M9", 203.960, 9.540], ["M9", 9.560, 59.540], ["M9", 63.560, 59.540], ["M9", 52.760, 59.540], ["M9", 106.760, 59.540], ["M9", 160.760, 59.540], ["M9", 214.760, 59.540], ["M9", 203.960, 59.540], ["M9", 9.560, 109.540], ["M9", 63.560, 109.540], ["M9", 52.760, 109.540], ["M9", 106.760, 109.540], ["M9", 160.760, 109.540], ["M9", 214.760, 109.540], ["M9", 203.960, 109.540], ["M9", 9.560, 159.540], ["M9", 63.560, 159.540], ["M9", 52.760, 159.540], ["M9", 106.760, 159.540], ["M9", 160.760, 159.540], ["M9", 214.760, 159.540], ["M9", 203.960, 159.540], ["M9", 9.560, 209.540], ["M9", 63.560, 209.540], ["M9", 52.760, 209.540], ["M9", 106.760, 209.540], ["M9", 160.760, 209.540], ["M9", 214.760, 209.540], ["M9", 203.960, 209.540]]
sources.VSS = [["M9", 36.560, 34.540], ["M9", 90.560, 34.540], ["M9", 79.760, 34.540], ["M9", 133.760, 34.540], ["M9", 187.760, 34.540], ["M9", 176.960, 34.540], ["M9", 241.760, 34.540], ["M9", 230.960, 34.540], ["M9", 36.560, 84.540], ["M9", 90.560, 84.540], ["M9", 79.760, 84.540], ["M9", 133.760, 84.540], ["M9", 187.760, 84.540], ["M9", 176.960, 84.540], ["M9", 241.760, 84.540], ["M9", 230.960, 84.540], ["M9", 36.560, 134.540], ["M9", 90.560, 134.540], ["M9", 79.760, 134.540], ["M9", 133.760, 134.540], ["M9", 187.760, 134.540], ["M9", 176.960, 134.540], ["M9", 241.760, 134.540], ["M9", 230.960, 134.540], ["M9", 36.560, 184.540], ["M9", 90.560, 184.540], ["M9", 79.760, 184.540], ["M9", 133.760, 184.540], ["M9", 187.760, 184.540], ["M9", 176.960, 184.540], ["M9", 241.760, 184.540], ["M9", 230.960, 184.540], ["M9", 36.560, 234.540], ["M9", 90.560, 234.540], ["M9", 79.760, 234.540], ["M9", 133.760, 234.540], ["M9", 187.760, 234.540], ["M9", 176.960, 234.540], ["M9", 241.760, 234.540], ["M9", 230.960, 234.540]]
