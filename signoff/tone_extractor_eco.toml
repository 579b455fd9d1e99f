include = "signoff/tone_extractor.limits.toml"
design = "build/release_1_1/src/design.json"

# RELEASE 1.1
# The functional ECO on release 1.0's routed layout. Release 1.1's RTL, bench and runs are the copy
# that make reverse-patches from rtl/, tb/ and design.json (make release-1.1-src). It is synthesised in
# the ECO's build folder, and the patch's cells are copied into release 1.0's database (scripts/eco.mk,
# flow/eco_function.tcl).
[files]
synth = "build/tone_extractor_eco/synth/tone_extractor.v"
def = "build/tone_extractor_eco/final.def"
gds = "build/tone_extractor_eco/final.gds"

[frozen]
start = "build/tone_extractor/final.def"
keep = ["placement", "pins", "outline", "clock_tree"]
reason = "release 1.1 is an ECO on release 1.0's routed layout: no released cell moves, the pins, die and core stay, and the clock tree keeps its cells and places; the excepted cells are the gates swept from the old cones of the five changed registers, and the nine new flip-flops, which join existing leaves of the clock tree"
# The cells below are those of the ECO's report (reports/eco_patch.rpt of the ECO stage), each with
# the reason it is excepted.
except = [
  "_077705_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077704_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077691_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077696_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077701_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077702_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077703_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077686_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077687_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077688_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077689_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077692_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077693_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077694_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077695_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077697_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077698_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077699_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077700_",  # removed: old cone of u_apb.apb_prdata[8]
  "_077724_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077723_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077715_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077716_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077717_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077722_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077710_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077711_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077712_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077713_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077714_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077718_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077719_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077720_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077721_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077706_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077707_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077708_",  # removed: old cone of u_apb.apb_prdata[9]
  "_077709_",  # removed: old cone of u_apb.apb_prdata[9]
  "_085749_",  # removed: old cone of u_decoder.tgl_alloc
  "_085748_",  # removed: old cone of u_decoder.tgl_alloc
  "_085747_",  # removed: old cone of u_decoder.tgl_frame
  "_085746_",  # removed: old cone of u_decoder.tgl_frame
  "rebuffer1462",  # removed: old cone of u_decoder.tgl_frame
  "rebuffer1461",  # removed: old cone of u_decoder.tgl_frame
  "_085745_",  # removed: old cone of u_decoder.tgl_nomap
  "_085744_",  # removed: old cone of u_decoder.tgl_nomap
  "u_decoder.pend_alloc$_SDFF_PP0_",  # added flip-flop: pending flag of its interrupt cause
  "u_decoder.pend_frame$_SDFF_PP0_",  # added flip-flop: pending flag of its interrupt cause
  "u_decoder.pend_nomap$_SDFF_PP0_",  # added flip-flop: pending flag of its interrupt cause
  "u_decoder.u_alloc_ack_sync.meta$_DFF_P_",  # added flip-flop: synchroniser stage of the returned interrupt toggle
  "u_decoder.u_alloc_ack_sync.q$_DFF_P_",  # added flip-flop: synchroniser stage of the returned interrupt toggle
  "u_decoder.u_frame_ack_sync.meta$_DFF_P_",  # added flip-flop: synchroniser stage of the returned interrupt toggle
  "u_decoder.u_frame_ack_sync.q$_DFF_P_",  # added flip-flop: synchroniser stage of the returned interrupt toggle
  "u_decoder.u_nomap_ack_sync.meta$_DFF_P_",  # added flip-flop: synchroniser stage of the returned interrupt toggle
  "u_decoder.u_nomap_ack_sync.q$_DFF_P_",  # added flip-flop: synchroniser stage of the returned interrupt toggle
]

# ECO TARGETS
# The patch stays small and leaves every released cell in place. The ECO routes 317 nets afresh, but
# the router also moves the wires of neighbouring nets to make room, which sign-off counts as well.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000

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
sources.VDD = [["M9", 41.960, 40.400], ["M9", 95.960, 40.400], ["M9", 85.160, 40.400], ["M9", 139.160, 40.400], ["M9", 193.160, 40.400], ["M9", 247.160, 40.400], ["M9", 236.360, 40.400], ["M9", 41.960, 90.400], ["M9", 95.960, 90.400], ["M9", 85.160, 90.400], ["M9", 139.160, 90.400], ["M9", 193.160, 90.400], ["M9", 247.160, 90.400], ["M9", 236.360, 90.400], ["M9", 41.960, 140.400], ["M9", 95.960, 140.400], ["M9", 85.160, 140.400], ["M9", 139.160, 140.400], ["M9", 193.160, 140.400], ["M9", 247.160, 140.400], ["M9", 236.360, 140.400], ["M9", 41.960, 190.400], ["M9", 95.960, 190.400], ["M9", 85.160, 190.400], ["M9", 139.160, 190.400], ["M9", 193.160, 190.400], ["M9", 247.160, 190.400], ["M9", 236.360, 190.400], ["M9", 41.960, 240.400], ["M9", 95.960, 240.400], ["M9", 85.160, 240.400], ["M9", 139.160, 240.400], ["M9", 193.160, 240.400], ["M9", 247.160, 240.400], ["M9", 236.360, 240.400]]
sources.VSS = [["M9", 14.960, 15.400], ["M9", 68.960, 15.400], ["M9", 58.160, 15.400], ["M9", 122.960, 15.400], ["M9", 112.160, 15.400], ["M9", 166.160, 15.400], ["M9", 220.160, 15.400], ["M9", 209.360, 15.400], ["M9", 263.360, 15.400], ["M9", 14.960, 65.400], ["M9", 68.960, 65.400], ["M9", 58.160, 65.400], ["M9", 122.960, 65.400], ["M9", 112.160, 65.400], ["M9", 166.160, 65.400], ["M9", 220.160, 65.400], ["M9", 209.360, 65.400], ["M9", 263.360, 65.400], ["M9", 14.960, 115.400], ["M9", 68.960, 115.400], ["M9", 58.160, 115.400], ["M9", 122.960, 115.400], ["M9", 112.160, 115.400], ["M9", 166.160, 115.400], ["M9", 220.160, 115.400], ["M9", 209.360, 115.400], ["M9", 263.360, 115.400], ["M9", 14.960, 165.400], ["M9", 68.960, 165.400], ["M9", 58.160, 165.400], ["M9", 122.960, 165.400], ["M9", 112.160, 165.400], ["M9", 166.160, 165.400], ["M9", 220.160, 165.400], ["M9", 209.360, 165.400], ["M9", 263.360, 165.400], ["M9", 14.960, 215.400], ["M9", 68.960, 215.400], ["M9", 58.160, 215.400], ["M9", 122.960, 215.400], ["M9", 112.160, 215.400], ["M9", 166.160, 215.400], ["M9", 220.160, 215.400], ["M9", 209.360, 215.400], ["M9", 263.360, 215.400], ["M9", 14.960, 265.400], ["M9", 68.960, 265.400], ["M9", 58.160, 265.400], ["M9", 122.960, 265.400], ["M9", 112.160, 265.400], ["M9", 166.160, 265.400], ["M9", 220.160, 265.400], ["M9", 209.360, 265.400], ["M9", 263.360, 265.400]]
