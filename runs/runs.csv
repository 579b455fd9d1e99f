run,stage,netlist_cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,record
place-1,place,57880,-275.0,-8586.9,,,,33439,uncommitted,reset_endpoints.rst
final-1,final,57880,-295.9,-9161.5,5.3,,0,34237,uncommitted,clock_tree.rst
cts-a,cts (trial),57880,-291.7,-9137.1,3.2,,,33939,uncommitted,clock_tree.rst
cts-b,cts (trial),57880,-291.6,-9030.2,4.5,,,33963,uncommitted,clock_tree.rst
final-2,final,57880,-291.8,-9061.0,5.2,0,0,34214,uncommitted,signoff_layout_1.rst
signoff-layout-1,sign-off (layout and timing of final-2),57880,-270.6,,-48.7,,0,,uncommitted,signoff_layout_1.rst
final-3,final,49993,107.7,0.0,7.3,0,0,32933,uncommitted,signoff_layout_1.rst
final-4,final,49993,97.6,0.0,5.5,0,0,32935,uncommitted,signoff_layout_1.rst
final-5,final,49993,102.7,0.0,5.2,0,0,32937,uncommitted,signoff_1.rst
signoff-1,sign-off (whole run of final-5),49993,114.6,,1.7,,0,,uncommitted,signoff_1.rst
final-6,final,49993,115.0,0.0,6.0,0,3,32933,uncommitted,signoff_1.rst
final-7,final (final-5 rebuilt),49993,102.7,0.0,5.2,0,0,32937,uncommitted,signoff_1.rst
short-1,final (short outline),49993,146.7,0.0,6.3,0,0,33038,uncommitted,signoff_1.rst
back-config-1,sign-off (structure and crossings of final-5),49993,,,,,,,uncommitted,signoff_1.rst
final-8,final (reset synchronisers kept as modules),49142,118.8,0.0,7.9,0,0,32977,229d869,signoff_2.rst
signoff-2,whole sign-off of final-8 with --record,49142,140.2,0.0,6.9,0,2,,5233a6a,signoff_2.rst
eco-1,eco (incremental reroute of 8 nets),49142,,,,,3 opens,,uncommitted,eco_1.rst
final-9,final after eco-2 (2 cells moved and rerouted),49142,118.8,0.0,7.9,0,0,32977,320ec9a,eco_1.rst
signoff-3,whole sign-off of final-9 with --record (FAIL on a stale pending row only),49142,140.2,0.0,6.9,0,0,,320ec9a,eco_1.rst
signoff-4,whole sign-off of final-9 with --record: SIGNOFF PASS,49142,140.2,0.0,6.9,0,0,,320ec9a,eco_1.rst
cts-c,cts (SRAM leaves on the nearest feed with repeaters; trial),49142,129.8,0.0,2.4,,,32641,uncommitted,clock_tree_2.rst
final-9b,final with the clock-path limit and the new SRAM leaves,49142,119.6,0.0,7.4,0,0,32880,uncommitted,clock_tree_2.rst
signoff-5,whole sign-off of final-9b (stopped in drc; layout superseded),49142,,,,,,,uncommitted,short_outline_1.rst
short-final-1,final (short outline; own chains; logic rebuilt),49142,126.8,0.0,5.8,0,0,32813,uncommitted,short_outline_1.rst
short-frozen-1,sign-off frozen of short-final-1 (13174 changes),49142,,,,,,,uncommitted,short_outline_1.rst
short-frozen-2,sign-off frozen (full outline's chains; 726 changes),49142,,,,,,,uncommitted,short_outline_1.rst
short-frozen-3,sign-off frozen (logic kept in the short outline only; 655 changes),49142,94.4,0.0,8.0,0,0,32880,uncommitted,short_outline_1.rst
final-10,final (logic kept in both outlines),49142,141.1,0.0,8.1,0,0,32887,63bf90d,short_outline_1.rst
short-final-2,final (short outline; full outline's chains; logic kept),49142,87.7,0.0,8.8,0,0,32941,63bf90d,short_outline_1.rst
short-frozen-4,sign-off frozen of short-final-2: pass,49142,,,,,,,63bf90d,short_outline_1.rst
signoff-6,whole sign-off of final-10 with --record (FAIL on 1 DRC marker),49142,149.0,0.0,5.1,0,1,,63bf90d,eco_2.rst
signoff-short-1,whole sign-off of short-final-2 with --record (FAIL on 2 DRC markers),49142,106.5,0.0,7.0,0,2,,63bf90d,eco_2.rst
eco-3,eco trials on final-10 (shifts -4 to +4 sites; only +1 clean),49142,,,,,0 at +1,,uncommitted,eco_2.rst
final-11,final after eco-3 (1 site east),49142,141.1,0.0,8.1,0,0,32887,ff1ce1b,eco_2.rst
eco-short-1,eco trials on short-final-2 (shifts -3 to +3 sites; +2 and +3 clean),49142,,,,,0 at +2,,uncommitted,eco_2.rst
final-12,final of both outlines after the short ECO (clean make signoff),49142,141.1,0.0,8.1,0,0,32887,a5dbea1,release_1.rst
signoff-7,whole sign-off of final-12 (full) with --record: SIGNOFF PASS,49142,149.0,0.0,5.1,0,0,,a5dbea1,release_1.rst
signoff-short-2,whole sign-off of the short outline with --record: SIGNOFF PASS,49142,106.6,0.0,7.6,0,0,,a5dbea1,release_1.rst
release-1,signoff --release of the full outline (layout of signoff-7): SIGNOFF PASS,49142,149.0,0.0,5.1,0,0,,a5dbea1,release_1.rst
release-short-1,signoff --release of the short outline (layout of signoff-short-2): SIGNOFF PASS,49142,106.6,0.0,7.6,0,0,,a5dbea1,release_1.rst
signoff-8,whole sign-off of the full outline in the clean make signoff: SIGNOFF PASS,49142,149.0,0.0,5.1,0,0,,df306f7,release_1.rst
signoff-short-3,whole sign-off of the short outline in the clean make signoff: SIGNOFF PASS,49142,106.6,0.0,7.6,0,0,,df306f7,release_1.rst
eco-1,functional ECO on release 1.0's layout; timing repair's hold pass with a 5 ps margin,49036,,,,,,,uncommitted,eco_3.rst
eco-2,functional ECO; timing repair's hold pass with the SRAM hold derate at 1.20,49036,,,,,,,uncommitted,eco_3.rst
eco-3,functional ECO; one buffer per SRAM endpoint short of hold,49036,87.7,0.0,5.3,,0,32899,uncommitted,eco_3.rst
eco-4,functional ECO; new inputs moved to the nearest buffered copy of their signal,49036,141.2,0.0,5.3,,0,32899,uncommitted,eco_3.rst
so-eco-1,whole sign-off of eco-4: FAIL frozen (no except rows) and record,49036,149.1,0.0,2.4,0,0,,uncommitted,eco_3.rst
eco-5,functional ECO; SRAM hold checks 8 ps above the constraints' in the repair,49036,141.2,0.0,8.1,,0,32899,uncommitted,eco_3.rst
so-eco-frozen,signoff --only frozen of eco-5 with the except rows: PASS,49036,,,,,,,uncommitted,eco_3.rst
short-r11-1,short outline placed from eco-5 with the route stage's SRAM hold margin,49036,153.1,0.0,7.0,,0,32855,uncommitted,short_outline_2.rst
so-short-1,whole sign-off of short-r11-1: FAIL drc (1 V0.M1.AUX.3 marker) and record,49036,162.7,0.0,6.3,0,1,,uncommitted,short_outline_2.rst
so-short-eco-1..8,short ECO stage: marker cell moved by -4 to +4 sites and its nets routed again: router opens at M1 pins,49036,,,,,,,uncommitted,short_outline_2.rst
so-f1,short ECO stage with every net routed afresh after a 1-site move; signoff --only drc: PASS,49036,162.7,0.0,7.1,,0,,uncommitted,short_outline_2.rst
rel11-1,clean make signoff of c37346c: tone_extractor_eco SIGNOFF PASS; tone_extractor_short FAIL electrical (slew 334 ps on a test_mode net),49036,149.1,0.0,5.8,0,0,,c37346c,release_1_1.rst
g1,short ECO stage with the slew repair on extracted wires; signoff --only electrical frozen passed and its drc was stopped by a shell restart,49036,,,,,,,uncommitted,release_1_1.rst
signoff-eco-2,whole sign-off of the full outline's ECO in the clean make signoff of 58e9cb8 with --record: SIGNOFF PASS,49036,149.1,0.0,5.8,0,0,32899,58e9cb8,release_1_1.rst
signoff-short-5,whole sign-off of the short outline in the same make signoff: killed by the out-of-memory handler,49036,,,,,,,58e9cb8,release_1_1.rst
signoff-short-6,whole sign-off of the short outline alone on the same layout with --record: SIGNOFF PASS,49036,166.7,0.0,6.8,0,0,,58e9cb8,release_1_1.rst
release-eco-1,signoff --release of the full outline's ECO (layout of signoff-eco-2): SIGNOFF PASS,49036,149.1,0.0,5.8,0,0,,58e9cb8,release_1_1.rst
release-short-2,signoff --release of the short outline (layout of signoff-short-6): SIGNOFF PASS,49036,166.7,0.0,6.8,0,0,,58e9cb8,release_1_1.rst
signoff-eco-3,whole sign-off of the full outline's ECO in the clean uninterrupted make signoff of f219b80 (rel11-3) with --record: SIGNOFF PASS,49036,149.1,0.0,5.8,0,0,,f219b80,release_1_1.rst
signoff-short-7,whole sign-off of the short outline in the same make signoff after signoff-eco-3 with --record: SIGNOFF PASS,49036,166.7,0.0,6.8,0,0,,f219b80,release_1_1.rst
release-eco-2,signoff --release of the full outline's ECO (layout of signoff-eco-3): SIGNOFF PASS,49036,149.1,0.0,5.8,0,0,,f219b80,release_1_1.rst
release-short-3,signoff --release of the short outline (layout of signoff-short-7): SIGNOFF PASS,49036,166.7,0.0,6.8,0,0,,f219b80,release_1_1.rst
src-rel10-1,release 1.0's full outline rebuilt from the reverse-patched copy (make release-1.0): final DEF SHA-256 equal to the recorded 8894eb28,49142,,,,,,,ab02c8c,sources_1.rst
src-eco-1,release 1.1's ECO rebuilt with release 1.1 synthesised from rtl/ (make eco-final): final DEF SHA-256 equal to the recorded 782dd01c,49036,,,,,,,ab02c8c,sources_1.rst
src-short-1,release 1.1's short outline rebuilt (make short-final): final DEF SHA-256 equal to the recorded c6205af6,49036,,,,,,,ab02c8c,sources_1.rst
digests-1,make digests in a scratch copy with the short outline's digest altered: FAIL (exit 2),49036,,,,,,,ed815af,sources_1.rst
reset-run-1,check-reset-run (+test=reset_access +seed=11 from a known start) on the RTL and both outlines' final netlists: BENCH PASS on each; FAIL on a netlist with one flop input moved,49036,,,,,,,ed815af,sources_1.rst
ci-sources-1,make ci in the worktree on the built folder: 10 passed 0 failed in 528 s,49036,,,,,,,ed815af,sources_1.rst
fm-0-full,release 1.0's full outline to GDS on the unmerged stage scripts with every stage rerun: release 1.0's final DEF digest kept,49142,141.1,0.0,8.1,,0,32887,e8d821a,flow_merge_1.rst
fm-0-eco,release 1.1's ECO on fm-0-full with both syntheses rerun: final DEF digest of rel11-3 kept,49036,141.2,0.0,8.1,,0,32900,e8d821a,flow_merge_1.rst
fm-0-short,short outline to GDS on its own stage scripts with every stage rerun: final DEF digest of rel11-3 kept,49036,162.7,0.0,7.1,,0,32855,e8d821a,flow_merge_1.rst
fm-1,the three layouts on the merged stage scripts before the settings' comments were reworded: every stage DEF the same as fm-0,,,,,,,,uncommitted,flow_merge_1.rst
fm-2-full,release 1.0's full outline to GDS on the merged stage scripts: release 1.0's final DEF digest kept and every stage DEF the same as fm-0-full,49142,141.1,0.0,8.1,,0,32887,ce70f0d,flow_merge_1.rst
fm-2-eco,release 1.1's ECO on fm-2-full with the shared settings in its stamps: final DEF digest of rel11-3 kept,49036,141.2,0.0,8.1,,0,32900,ce70f0d,flow_merge_1.rst
fm-2-short,short outline to GDS on the merged stage scripts: final DEF digest of rel11-3 kept and every stage DEF the same as fm-0-short,49036,162.7,0.0,7.1,,0,32855,ce70f0d,flow_merge_1.rst
fm-fast-place,speed grade at 781.25 ps through placement on the merged scripts (ideal clocks),49192,63.2,0.0,,,,32463,ce70f0d,flow_merge_1.rst
fm-ci-flow,make ci-flow on fm-2-full's placement: constraint macro supply and floorplan checks passed,49142,,,,,,,ce70f0d,flow_merge_1.rst
fm-short-ci-flow,make short-ci-flow on fm-2-short's placement: constraint macro supply and floorplan checks passed,49036,,,,,,,ce70f0d,flow_merge_1.rst
fp-1,release 1.1's full outline (rel11-3) read at 781.25 ps: no setup endpoint at SS below 112 ps at 892.8 ps; 407 below 112 ps at the new period,49036,37.5,0.0,,,,,0160990,fast_paths_1.rst
fast-1,speed grade to GDS on the full outline's settings (release 1.0's rtl/ synthesised by mistake); signoff --only slack clocks electrical sdc: PASS; whole sign-off FAIL lock gatesim rtl crossings power ir record,49192,52.8,0.0,6.9,0,0,32893,985d894,fast_1.rst
fast-2,speed grade on release 1.1's RTL with the SRAM clocks at their writers at FF and SRAM hold repaired 8 ps above; whole sign-off FAIL electrical (11 scan enable pins at 345 ps) and record,49060,61.2,0.0,7.7,0,0,32873,cf06bb5,fast_1.rst
fast-3,speed grade with the ECO stage's slew repair on extracted wires; signoff --only electrical slack drc routing: PASS,49060,50.8,0.0,7.8,0,0,32873,8d328db,fast_1.rst
rel12-1,clean make signoff of 8d328db: four digests equal; tone_extractor_eco and tone_extractor_short SIGNOFF PASS; tone_extractor_fast's sign-off killed by the out-of-memory handler beside a --release run (exit 2),49050,,,,,,,8d328db,release_1_2.rst
release-eco-3,signoff --release of the full outline's ECO on rel12-1's layout (release 1.1's digest): SIGNOFF PASS,49036,149.1,0.0,5.8,0,0,,8d328db,release_1_2.rst
rel12-2,clean uninterrupted make signoff of 66ba32b (4219 s): four digests equal; SIGNOFF PASS with --record on all three layouts; own checks passed on all three,49050,,,,,,,66ba32b,release_1_2.rst
signoff-eco-4,whole sign-off of the full outline's ECO in rel12-2 with --record: SIGNOFF PASS,49036,149.1,0.0,5.8,0,0,32899,66ba32b,release_1_2.rst
signoff-short-8,whole sign-off of the short outline in rel12-2 with --record: SIGNOFF PASS,49036,166.7,0.0,6.8,0,0,32855,66ba32b,release_1_2.rst
signoff-fast-1,whole sign-off of the speed grade in rel12-2 with --record: SIGNOFF PASS,49050,61.5,0.0,7.7,0,0,32873,66ba32b,release_1_2.rst
release-short-4,signoff --release of the short outline (layout of signoff-short-8): SIGNOFF PASS,49036,166.7,0.0,6.8,0,0,,f4143cd,release_1_2.rst
release-fast-1,signoff --release of the speed grade (layout of signoff-fast-1): SIGNOFF PASS,49050,61.5,0.0,7.7,0,0,,f4143cd,release_1_2.rst
release-eco-4,signoff --release of the full outline's ECO (layout of signoff-eco-4): SIGNOFF PASS,49036,149.1,0.0,5.8,0,0,,f4143cd,release_1_2.rst
ci-12,.ci/run on a clean clone of 6ab0b3a with an empty HOME: 13 passed 0 failed in 885 s,49050,,,,,,,6ab0b3a,release_1_2.rst
src-rel10-2,release 1.0's full outline from the copy patched from release 1.1's (make release-1.0): nothing rebuilt and final DEF SHA-256 equal to the recorded 8894eb28,49142,,,,,,,412eda2,sources_2.rst
src-eco-2,release 1.1's ECO with release 1.1 synthesised from its patched copy (make eco-final): same netlist and final DEF SHA-256 equal to the recorded 782dd01c,49036,,,,,,,412eda2,sources_2.rst
src-short-2,release 1.1's short outline (make short-final): final DEF SHA-256 equal to the recorded c6205af6,49036,,,,,,,412eda2,sources_2.rst
src-fast-2,the speed grade synthesised from release 1.1's patched copy (make DESIGN=tone_extractor_fast final): same netlist and final DEF SHA-256 equal to the recorded 77efe4e7,49050,,,,,,,412eda2,sources_2.rst
patch-1,make release-1.1-src with one context line of the patch altered: FAIL (hunk rejected); with rtl/ changed outside the hunks: FAIL (digest),,,,,,,,92c62f4,sources_2.rst
lp-ci-1,the low-power layout's CI steps (flow to placement with floorplan checks; equivalence of the placed netlist with rtl/; early sign-off checks): all three pass,49359,,,,,,,92c62f4,sources_2.rst
function-lp-1,signoff --only lock design bench coverage mutants on release 1.3's RTL (-j 6): SIGNOFF FAIL (mutants 83.3% against 85%; 9 survivors),49359,,,,,,,92c62f4,sources_2.rst
lp-1,low-power layout to GDS with every change of the plan; whole sign-off: SIGNOFF FAIL (drc: one marker; record: no row; mutants 25 of 30),49349,133.4,0.0,6.0,0,1,33030,cd03571,lp_1.rst
lp-2,the marker in the ECO stage's list; whole sign-off: 28 passed; record missing; mutants open (power 68.5 mW),49349,133.3,0.0,6.0,0,0,33030,c4df1fc,lp_1.rst
lp-checks-2,make DESIGN=tone_extractor_lp checks on lp-2 (scan; reset; reset run; utilization; SLVT; clocks; pins; bench; views; gates; power): all pass,49349,,,,,,,c4df1fc,lp_1.rst
mut92-1,make check-gates with mutant 92 of the control draw in a copy of rtl/: bench passes and the set gates fail at 42.0% and 58.3% against 10%,49349,,,,,,,c4df1fc,mutants_lp_1.rst
gates-1,the seed-1 workload on release 1.3's RTL with the counting gate model: 26682 edges at every gate; the shares that set the bounds,49359,,,,,,,f024905,gate_share_1.rst
gates-3,make check-gates with the 256x32 wrapper's gate held open in a copy of rtl/: FAIL on both map gates at 100.0% against 35%,49359,,,,,,,4053c60,gate_share_1.rst
gates-7,make check-gates on lp-1's final netlist: pass; every SRAM clock through its buffer to its own gate,49349,,,,,,,da27e09,gate_share_1.rst
gates-8,the trace on a copy of the final netlist with one SRAM leaf buffer fed from the tree: FAIL on that macro,49349,,,,,,,da27e09,gate_share_1.rst
ci-13,.ci/run on a clean clone of 5b50b43 with only PATH and an empty HOME: 16 passed 0 failed in 1008 s,49349,,,,,,,5b50b43,release_1_3.rst
rel13-1,make signoff on a clean clone of 5b50b43: five layouts rebuilt; four released digests equal; exit 0 in 5672 s,49349,,,,,,,5b50b43,release_1_3.rst
signoff-eco-5,whole sign-off of the full outline's ECO in rel13-1 with --record: SIGNOFF PASS,49036,149.1,0.0,5.8,0,0,32899,5b50b43,release_1_3.rst
signoff-short-9,whole sign-off of the short outline in rel13-1 with --record: SIGNOFF PASS,49036,166.7,0.0,6.8,0,0,32855,5b50b43,release_1_3.rst
signoff-fast-2,whole sign-off of the speed grade in rel13-1 with --record: SIGNOFF PASS,49050,61.5,0.0,7.7,0,0,32873,5b50b43,release_1_3.rst
signoff-lp-1,whole sign-off of the low-power layout in rel13-1 with --record: SIGNOFF OPEN (mutants 25 of 30; 68.5 mW),49349,133.3,0.0,6.0,0,0,33030,5b50b43,release_1_3.rst
release-eco-5,signoff --release on rel13-1's ECO layout: SIGNOFF PASS (30 passed),49036,149.1,0.0,5.8,0,0,32899,5b50b43,release_1_3.rst
release-short-5,signoff --release on rel13-1's short outline: SIGNOFF PASS (30 passed),49036,166.7,0.0,6.8,0,0,32855,5b50b43,release_1_3.rst
release-fast-2,signoff --release on rel13-1's speed grade: SIGNOFF PASS (30 passed),49050,61.5,0.0,7.7,0,0,32873,5b50b43,release_1_3.rst
release-lp-1,signoff --release on rel13-1's low-power layout: SIGNOFF FAIL (mutants; 29 passed),49349,133.3,0.0,6.0,0,0,33030,5b50b43,release_1_3.rst
ci-13b,.ci/run on a clean clone of f511d45 with only PATH and an empty HOME: 16 passed 0 failed in 985 s,49349,,,,,,,f511d45,release_1_3.rst
function-lp-2,signoff --only bench coverage mutants on release 1.3's RTL with the extended bench: all 28 of 30 (93.3%); control 17 of 20 (85%); coverage 98.8% / 97.3%,49359,,,,,,,8e9f311,mutants_lp_2.rst
function-eco-2,signoff --only bench coverage mutants on release 1.1's RTL with the extended bench: all 29 of 30 (96.7%); control 19 of 20 (95%),49036,,,,,,,8e9f311,mutants_lp_2.rst
gatesim-lp-2,signoff --only gatesim on rel13-1's low-power netlists with the extended bench: 24 of 24 runs pass from four starts,49349,,,,,,,8e9f311,mutants_lp_2.rst
ci-13c,.ci/run on a clean clone of 248d034 with only PATH and an empty HOME beside rel13-2's first layouts: 16 passed 0 failed in 1035 s,49349,,,,,,,248d034,release_1_3.rst
rel13-2,make signoff on a clean clone of 248d034 with the locked files beside it: five layouts rebuilt; five digests equal; exit 0 in 6170 s,49349,,,,,,,248d034,release_1_3.rst
signoff-eco-6,whole sign-off of the full outline's ECO in rel13-2 with --record: SIGNOFF PASS (mutants 29 of 30),49036,149.1,0.0,5.8,0,0,32899,248d034,release_1_3.rst
signoff-short-10,whole sign-off of the short outline in rel13-2 with --record: SIGNOFF PASS (mutants 29 of 30),49036,166.7,0.0,6.8,0,0,32855,248d034,release_1_3.rst
signoff-fast-3,whole sign-off of the speed grade in rel13-2 with --record: SIGNOFF PASS (mutants 29 of 30),49050,61.5,0.0,7.7,0,0,32873,248d034,release_1_3.rst
signoff-lp-2,whole sign-off of the low-power layout in rel13-2 with --record: SIGNOFF PASS (mutants 28 of 30; 68.5 mW),49349,133.3,0.0,6.0,0,0,33030,248d034,release_1_3.rst
release-eco-6,signoff --release on rel13-2's ECO layout: SIGNOFF PASS (30 passed),49036,149.1,0.0,5.8,0,0,32899,248d034,release_1_3.rst
release-short-6,signoff --release on rel13-2's short outline: SIGNOFF PASS (30 passed),49036,166.7,0.0,6.8,0,0,32855,248d034,release_1_3.rst
release-fast-3,signoff --release on rel13-2's speed grade: SIGNOFF PASS (30 passed),49050,61.5,0.0,7.7,0,0,32873,248d034,release_1_3.rst
release-lp-2,signoff --release on rel13-2's low-power layout: SIGNOFF PASS (30 passed),49349,133.3,0.0,6.0,0,0,33030,248d034,release_1_3.rst
ci-13d,.ci/run on a clean clone of 7af25bd with only PATH and an empty HOME: 16 passed 0 failed in 1324 s,49349,,,,,,,7af25bd,release_1_3.rst
a0-1,A0 to GDS with 28 spare clusters (504 cells) placed and fixed in the floorplan; ECO stage as the flow's defaults,48846,128.2,0.0,8.2,0,,33069,uncommitted,metal_1.rst
signoff-a0-1,whole sign-off of a0-1: SIGNOFF FAIL (drc: one V0.M1.AUX.3 marker at 256.47 122.98 on an ordinary cell; record: no row); 28 passed with the tied spares; power 68.0 mW,48846,134.0,0.0,7.3,0,1,33069,uncommitted,metal_1.rst
a0-allow-1,signoff --only structure on a0-1 with an allowance constant_output for spare_*: FAIL (the allowance matches no finding),48846,,,,,,,uncommitted,metal_1.rst
a0-eco-1,A0's ECO stage with the marker's cell moved 1 site east and only its nets routed again: open on net5928 at an M1 pin (255.99 124.88),48846,,,,,1,,uncommitted,metal_1.rst
a0-eco-2,a0-eco-1 with the cell moved 1 site west: the same open,48846,,,,,1,,uncommitted,metal_1.rst
a0-eco-3,a0-eco-1 with the cell not moved: the same open,48846,,,,,1,,uncommitted,metal_1.rst
a0-eco-4,a0-eco-1 with the cell moved 2 sites east: the same open,48846,,,,,1,,uncommitted,metal_1.rst
a0-4,A0 to GDS with the marker's cell moved 1 site east and every net routed again in the ECO stage: no router violation,48846,137.8,0.0,7.5,0,0,33069,63b5251,metal_1.rst
a0-part-2,signoff --only drc slack electrical frozen structure on a0-4: all five pass,48846,,,,,0,,63b5251,metal_1.rst
trial-1,routing trial on a0-1: three spare inputs moved between ties; 6 nets changed and spliced; frozen: base layers kept and nets_rerouted 6,48846,128.2,0.0,8.2,,,,uncommitted,metal_1.rst
trial-2,routing trial on a0-4: 6 nets spliced; timing equal to A0's,48846,137.8,0.0,7.5,,,,63b5251,metal_1.rst
patch-1,A1 patch cut at the changed registers only (no rectification): 55 gates,48798,,,,,,,uncommitted,metal_1.rst
patch-2,A1 patch with one rectification point a round and cones of the new netlist: 37 gates,48798,,,,,,,uncommitted,metal_1.rst
patch-3,A1 patch with gates of two old nets fitted on 8192 patterns: 11 gates; passed simulation; paired proof NOT-EQUIVALENT at state[0] state[1] reject,48798,,,,,,,uncommitted,metal_1.rst
patch-4,A1 patch with 32 decided patterns required for a fit and 32768 patterns: 27 gates; proved; SS setup -249.2 ps on the error path through clusters 00 to 02,48798,-249.2,-680.0,18.0,,,,uncommitted,metal_1.rst
patch-5,A1 patch with pairs of constant points: 10 spare cells; proved; timing equal to A0's (a1-3 on a0-4),48798,137.8,0.0,7.5,,,,63b5251,metal_1.rst
equiv-a1-1,the equivalence proof of the patch-4 netlist against release 1.4's RTL with the synthesis hints of A1 and then of A0: INCONCLUSIVE both (12.5 min each); the paired proof against A1's synthesis decides in 4 s,48798,,,,,,,uncommitted,metal_1.rst
signoff-a1-1,whole sign-off of a1-3 (10 spare cells on a0-4): 29 passed; record: no row,48798,145.9,0.0,7.4,0,0,33069,63b5251,metal_1.rst
a1-4,A1 with the 9-cell patch (an existing net taken directly): 33 nets spliced; both proofs EQUIVALENT,48798,127.6,0.0,7.5,0,,33069,2d209cf,metal_1.rst
masks-1,mask list of a1-3 against a0's GDS: 13 layers differ; all metal and via; PASS,,,,,,,,63b5251,metal_1.rst
masks-2,mask list of A0's GDS against the low-power layout's: FAIL (15 base layers differ),,,,,,,,63b5251,metal_1.rst
ci-14a,.ci/run on a clean clone of f6e6dda: 19 passed 2 failed (a1-patch and a1-route: A0's ECO open of a0-eco-1) in 2131 s,48798,,,,,,,f6e6dda,metal_1.rst
ci-14b,.ci/run on a clean clone of f7a2a6e with only PATH and an empty HOME: 21 passed 0 failed in 2130 s (beside the clean run rel14-1),48798,,,,,,,f7a2a6e,release_1_4.rst
rel14-1,clean make signoff of f7a2a6e on a fresh clone with the locked files beside it: exit 0 in 13020 s; seven digests OK; trial frozen PASS; SIGNOFF PASS on all six with --record; own checks pass on all six,48798,,,,,,,f7a2a6e,release_1_4.rst
signoff-eco-7,whole sign-off of rel14-1's ECO with --record: SIGNOFF PASS (29 passed),49036,149.1,0.0,5.8,0,0,32899,f7a2a6e,release_1_4.rst
signoff-short-11,whole sign-off of rel14-1's short outline with --record: SIGNOFF PASS (29 passed),49036,166.7,0.0,6.8,0,0,32855,f7a2a6e,release_1_4.rst
signoff-fast-4,whole sign-off of rel14-1's speed grade with --record: SIGNOFF PASS (29 passed),49050,61.5,0.0,7.7,0,0,32873,f7a2a6e,release_1_4.rst
signoff-lp-3,whole sign-off of rel14-1's low-power layout with --record: SIGNOFF PASS (29 passed),49349,133.3,0.0,6.0,0,0,33030,f7a2a6e,release_1_4.rst
signoff-a0-2,whole sign-off of rel14-1's A0 with --record: SIGNOFF PASS (29 passed; power 67.9 mW),48846,145.9,0.0,7.4,0,0,33069,f7a2a6e,release_1_4.rst
signoff-a1-2,whole sign-off of rel14-1's A1 with --record: SIGNOFF PASS (29 passed; frozen: base layers kept; 0 cells added removed moved; 33 nets rerouted),48798,140.9,0.0,7.4,0,0,33069,f7a2a6e,release_1_4.rst
trial-3,routing trial on rel14-1's A0 and its frozen check: PASS (6 nets rerouted),48846,,,,,,,f7a2a6e,release_1_4.rst
equiv-a0-13-1,the equivalence proof of A0's final netlist against release 1.3's RTL with A0's synthesis hints: INCONCLUSIVE after 13 minutes,48846,,,,,,,80b89a2,metal_1.rst
equiv-a0-13-2,A0's final netlist against the low-power layout's synthesis of release 1.3's RTL register by register and that synthesis against the RTL: EQUIVALENT both,48846,,,,,,,80b89a2,metal_1.rst
release-a0-1,signoff --release on rel14-1's A0: SIGNOFF PASS (30 passed) in 2988 s,48846,145.9,0.0,7.4,0,0,33069,f7a2a6e,release_1_4.rst
bench-14-1,signoff --only design bench on release 1.4's RTL with the release 1.4 bench: PASS 16 of 16,48798,,,,,,,795acbf,release_1_4.rst
bench-14-2,signoff --only design bench on release 1.3's RTL with the release 1.4 bench: FAIL (errors and sigb),49359,,,,,,,795acbf,release_1_4.rst
bench-14-3,signoff --only design bench on release 1.3's RTL with the release 1.3 settings: PASS 16 of 16,49359,,,,,,,795acbf,release_1_4.rst
bench-14-4,signoff --only design bench on release 1.3's RTL with the release 1.4 decode and ID version 2: FAIL (sigb only; cases 31 to 35, 37 and 38 never armed),49359,,,,,,,795acbf,release_1_4.rst
release-a1-1,signoff --release on rel14-1's A1: SIGNOFF PASS (30 passed) in 2826 s,48798,140.9,0.0,7.4,0,0,33069,f7a2a6e,release_1_4.rst
checks-15-1,utilization.py and check_floorplan.py on rel14-1's placed DEF of the low-power layout with the compact outline's target of 57% and windows of 0.068 to 0.932: FAIL (42.48% against 57 +- 3%; 4 of 32 scan pins outside the scan window); with its own settings: PASS,,,,,,,,a1137d8,checks_1_5.rst
checks-15-2,utilization.py and check_floorplan.py on rel14-1's placed and final DEFs and make check-utilization and check-pins on its six signed-off layouts: every verdict and figure as in release 1.4 (all pass),,,,,,,,a1137d8,checks_1_5.rst
checks-15-3,compare_pins.py --order-only --middle-pct 85 of the full outline against a test DEF of the compact outline's pins: PASS; with fft_data[3] and fft_data[4] swapped: FAIL (2 west pins out of order); against the low-power layout's final DEF: FAIL (4 scan pins outside the middle 85%),,,,,,,,a1137d8,checks_1_5.rst
counts-15-1,scripts/floorplan_counts.py on rel14-1's final DEF of the low-power layout: cell area by region and nets across the macro columns and rows,,,,,,,,9eec766,compact_1.rst
cal-a0-1,trial global route timing and drop estimate on rel14-1's placed A0 (full outline): 72 edges over the adjusted tracks; setup +80.3 ps at SS; drop 1.93% / 2.34% against sign-off's 1.39%,48846,80.3,0.0,,72,,,uncommitted,compact_1.rst
trial-F1,compact trial without spares: north band 16.2 um; spine 49.08 um; south band 6.48 um; maps centred; density 0.60,48808,131.1,0.0,,128,,,uncommitted,compact_1.rst
trial-F2,compact trial F1 with density 0.45,48808,104.6,0.0,,292,,,uncommitted,compact_1.rst
trial-F3,compact trial: spine 51.24 um; south band 4.32 um; maps beside the spine,48808,155.8,0.0,,403,,,uncommitted,compact_1.rst
trial-F3b,compact trial: north band 12.96 um; spine 54.48 um; south band 4.32 um; maps beside the spine,48808,148.2,0.0,,255,,,uncommitted,compact_1.rst
trial-F4,compact trial F3b with the placer's routability aim at 1.0,48808,94.8,0.0,,213,,,uncommitted,compact_1.rst
trial-F4b,compact trial F1 with the placer's routability aim at 1.0,48808,149.5,0.0,,227,,,uncommitted,compact_1.rst
trial-F5,compact trial F4 with the west band units' registers held in the west band,48808,8.4,0.0,,3551,,,uncommitted,compact_1.rst
trial-F5b,compact trial F4b with the west band units' registers held in the west band,48808,38.9,0.0,,4602,,,uncommitted,compact_1.rst
trial-F6,compact trial F3b with the routability aim at 0.9,48808,130.8,0.0,,241,,,uncommitted,compact_1.rst
trial-F6b,compact trial F1 with the routability aim at 0.9,48808,132.7,0.0,,193,,,uncommitted,compact_1.rst
compact-1,compact outline F1 with 28 spare clusters to GDS: router violations 0,48798,127.8,0.0,6.9,89,0,59575,9eec766,compact_1.rst
signoff-compact-1,signoff run (no --record) on compact-1: SIGNOFF FAIL on record alone (29 passed); drop 1.64%; 67.86 mW,48798,139.0,0.0,6.7,,0,59575,c505a39,compact_1.rst
checks-compact-1,make checks on compact-1: spare report FAIL (u_buffer_control.capture[4] 45.2 um from its nearest cluster),48798,,,,,,,c505a39,compact_1.rst
plan-compact-2,spare plan of 28 clusters from compact-1's placement: FAIL at placement (u_classifier.tone_data[79] 44.6 um),48798,,,,,,,uncommitted,compact_1.rst
compact-2,compact outline with 33 spare clusters (cover 25 um): spare report PASS (37.6 um); route left 2 corner-spacing markers,48798,104.4,0.0,7.6,109,2,59575,uncommitted,compact_1.rst
compact-3,compact-2 with the ECO reroute of the two markers: router violations 0,48798,126.0,0.0,7.7,,0,59575,c5e7d9b,compact_1.rst
ci-15a,make ci on a clean clone of c505a39 with only PATH and an empty HOME: 24 of 24 steps pass (3201 s of steps beside layout work),,,,,,,,c505a39,compact_1.rst
rel15-1,make signoff of c87bdc2 on a fresh clone with the locked files beside it: copies once; eight layouts in three chains (1747 s); eight digests OK; trial frozen PASS; compact record run FAIL on one V0.M1.AUX.3 marker (1435 s); stopped after 58 minutes,48798,133.8,0.0,7.2,,1,59575,c87bdc2,release_1_5.rst
compact-4,compact-3 with the rel15-1 marker added to the ECO points: router violations 0,48798,126.4,0.0,7.7,,0,59575,0e24e3e,compact_1.rst
signoff-compact-2,signoff run --record on compact-4: SIGNOFF PASS (29 passed); drop 1.55%; 67.53 mW; lock 3 of 3,48798,134.2,0.0,7.5,,0,59575,0e24e3e,release_1_5.rst
checks-compact-2,make checks on compact-4: every check passes (clock-tree slew 58.5 ps at SS; spares 37.6 um; pins in order and within the middle 85%; standard cells 64.4%),48798,,,,,,,0e24e3e,release_1_5.rst
release-compact-1,signoff run --release on compact-4: SIGNOFF PASS (30 passed with the lock and the record) in 1451 s,48798,134.2,0.0,7.5,,0,59575,0e24e3e,release_1_5.rst
equiv-compact-2,the equivalence proof of compact-4's final netlist against rtl/: EQUIVALENT,48798,,,,,,,0e24e3e,release_1_5.rst
ci-15b,make ci on a clean clone of b80e9b3 with only PATH and an empty HOME and nothing beside it: 24 of 24 steps pass in 2567 s,,,,,,,,b80e9b3,release_1_5.rst
fn-16a,"signoff run --only lock,design,bench,coverage,mutants on release 1.6's RTL before the reset bypass cell: 5 passed (lines 99.0%, branches 97.5%, mutants 28 of 30 and 17 of 20)",,,,,,,,484b8e1,crossings_1.rst
crossing-order-16,make check-crossing-order: fails on release 1.4's RTL (4 errors) and passes on release 1.6's,,,,,,,,484b8e1,crossings_1.rst
margins-16,check-crossings on the eight layouts of 365d2bf with gaps 1/2/1: worst at SS 658.2 ps (commit; speed grade) to 806.3 ps; fails with the floor at 810 ps and with a missing SPEF,,,,,,,,365d2bf,crossings_1.rst
signoff-compact-16a,signoff run --record on compact-16a: SIGNOFF FAIL on crossings (the rx reset pin reaches 1019 clock-gate enables through an OA222 consensus term),50193,,,,,,59575,484b8e1,crossings_1.rst
signoff-compact-16b,signoff run --record on compact-16b (release 1.5's ECO points): SIGNOFF PASS (29 passed),50193,124.3,0.0,6.9,,0,59575,661936a,crossings_1.rst
signoff-compact-16c,signoff run --record on compact-16c (no ECO): slack fails at FF hold -0.3 fs on fft_data[250]; stopped after 20 checks,50193,,,-0.0003,,,59575,1b5abec,crossings_1.rst
compact-16d,final with the ECO stage's hold repair to 5 ps: 1029 hold buffers and 416 resized cells; 2844 nets routed again; 0 violations,50193,83.8,0.0,10.4,157/126/162,0,59575,c233c0f,crossings_1.rst
signoff-compact-16d,signoff run --record on compact-16d: SIGNOFF PASS (29 passed); drop 1.48%; 67.99 mW; lock 3 of 3,50193,104.1,0.0,10.1,,0,59575,c233c0f,crossings_1.rst
checks-compact-16,make checks on compact-16d with BENCH_RUNS=tone_extractor_compact: every check passes but the spare report (u_pilot.pilot_data[6] 44.5 um against 40),50193,,,,,,,c233c0f,crossings_1.rst
compact-16e,final with four more spare clusters (cover 25 um on compact-16d's placement): spare report 24.5 um; views check fails (fft_sym_start setup 2.99 ps off); not kept,50193,93.0,0.0,9.5,265/228/238,0,59575,6b04754,crossings_1.rst
verify-16,make layouts on a clean clone of c233c0f (two chains): all eight final DEFs equal their digests in 3059 s,,,,,,,,c233c0f,crossings_1.rst
release-compact-16,signoff run --release on compact-16d: SIGNOFF PASS (30 passed with the lock and the record) in 2555 s beside CI,50193,104.1,0.0,10.1,,0,59575,c233c0f,crossings_1.rst
ci-16,make ci (.ci/run) on a clean clone of 5b82a76 with only PATH and an empty HOME beside the release run: 25 of 25 steps pass in 3381 s,,,,,,,,5b82a76,crossings_1.rst
compact-16f,final with one spare cluster added by the ECO stage at 208.54 215.71 um: the router left 2 opens at the new tie pins; not kept,50193,,,,,2,59575,uncommitted,
compact-16g,final with the same cluster and every net within 1 um of it routed again: 0 router violations; spare report 34.0 um (was 44.5),50193,,,,,0,59575,86cb0e9,
signoff-compact-16g,signoff run --record on compact-16g: SIGNOFF PASS (29 passed),50193,104.1,0.0,10.1,,0,59575,86cb0e9,
compact-16h,final of 86cb0e9 with the shared clearance step: final DEF equal to compact-16g's,50193,,,,,0,59575,86cb0e9,
lp-2b,final with clkbuf_2_1__f_apb_pclk sized to BUFx16f and only its 2 nets routed again: the router left 2 opens; not kept,,,,,,2,78849,uncommitted,
lp-3,final with the same sizing and every net within 1 um of the cells on its nets routed again (1370 nets): 0 router violations; views check passes; signed off in signoff-lp-3,,,,,,0,78849,b6a4009,
clocks-lp-3,make check-clocks on lp-3 (flow and open extraction): pass; apb_pclk worst tree pin 59.2 ps at SS on the open extraction,,,,,,,,b6a4009,
signoff-lp-3,signoff run --record on lp-3: SIGNOFF PASS (29 passed; lock PASS),49349,135.0,0.0,5.3,,0,78849,d499ca3,signoff_1_6.rst
clocks-lp-3s,check-clocks on lp-3 with sign-off's own extraction of signoff-lp-3 in place of the views': no tree pin over 60 ps; worst clkbuf_leaf_11_apb_pclk/A 59.18 ps at SS,,,,,,,,d499ca3,signoff_1_6.rst
rel16-1,clean make signoff of d499ca3 on a fresh clone: exit 0 in 13644 s; eight digests OK; trial frozen PASS; SIGNOFF PASS on all seven with --record (lock not compared); own checks pass on all seven; --release PASS on the compact outline with lock and record,,,,,,,,d499ca3,signoff_1_6.rst
checks-compact-s40,make check-<name> for twelve checks of the compact outline on the working build of compact-16h: all pass but views (final.gds written after the views of compact-16g; equal DEFs),,,,,,,,d499ca3,signoff_1_6.rst
ci-16b,make ci (.ci/run) on a clean clone of 95f8857 with only PATH and an empty HOME: 25 of 25 steps pass in 1823 s,,,,,,,,95f8857,signoff_1_6.rst
