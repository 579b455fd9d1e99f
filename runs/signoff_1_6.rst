Release 1.6 sign-off: spare distance, low-power clock slew and the clean run
============================================================================

A clean ``make signoff`` of ``23e4318`` failed on two machines after 10,714 s, on one step, the checks of
``tone_extractor_compact``. Its spare report found a control register 44.5 um from its nearest spare
cluster, against the specification's 40 um. The same sign-off named two pins of the low-power layout over
the SDC's 60 ps clock-path transition limit at SS, in both modes::

    tone_extractor_lp:electrical:slew/func/SS: 2 pins over; worst clkbuf_leaf_11_apb_pclk/A 0.06274 ns (at most 0.06), clkbuf_leaf_10_apb_pclk/A 0.06273 ns (at most 0.06)
    tone_extractor_lp:electrical:slew/shift/SS: 2 pins over; worst clkbuf_leaf_11_apb_pclk/A 0.06274 ns (at most 0.06), clkbuf_leaf_10_apb_pclk/A 0.06273 ns (at most 0.06)

The sign-off command on this machine does not report clock-path transition against that limit.

Compact outline: one more spare cluster
---------------------------------------

The ECO stage adds spare clusters on the routed layout (``eco_spare_clusters`` in
``flow/tone_extractor_compact.tcl``, procedures in ``flow/spare_cells.tcl``). One cluster of 18 cells is
placed at 208.54, 215.71 um, near the pilot path. Every net within ``eco_clear_um`` (1 um) of the cluster
is routed again together with its ties.

====================  =============================================================================
run                   result
====================  =============================================================================
compact-16f           only the cluster's tie nets routed again: the router left 2 opens at the new tie pins; not kept
compact-16g           every net within 1 um routed again: 0 router violations; spare report worst 34.0 um
                      (``u_buffer_control.read_en[5]``), was 44.5 um
signoff-compact-16g   ``signoff run --record``: SIGNOFF PASS, 29 passed; setup +104.1 ps at SS, hold +10.1 ps at FF
compact-16h           the same with the clearance step shared with the clock-cell step: final DEF equal to compact-16g's
====================  =============================================================================

The route stage's DEF is unchanged; the final DEF's digest is in ``eco/release_1_6_compact_final_def.sha256``.

Low-power layout: the apb_pclk leaf driver
------------------------------------------

Both pins are inputs of leaf buffers driven by ``clkbuf_2_1__f_apb_pclk``, a BUFx12 with about 155 um of
wire to three leaves. ``check-clocks`` timed the trees on the layout tool's own extraction only, where the
worst apb_pclk pin read 58.3 ps at SS. It now also times them on the views' extraction, which is made as
sign-off extracts, and there it fails on the layout before the change with the two pins at 62.7 ps.

The ECO stage sizes the driver to BUFx16f (``eco_clock_cells`` in ``flow/tone_extractor_lp.tcl``) and
routes every net within 1 um of the swapped cell's nets' cells again.

====================  =============================================================================
run                   result
====================  =============================================================================
lp-2b                 only the driver's 2 nets routed again: the router left 2 opens; not kept
lp-3                  1,370 nets routed again: 0 router violations; views check passes
clocks-lp-3           ``make DESIGN=tone_extractor_lp check-clocks``: PASS; apb_pclk worst tree pin 59.2 ps at SS
                      on the views' extraction
signoff-lp-3          ``signoff run --record`` on lp-3: SIGNOFF PASS, 29 passed, lock PASS; setup +135.0 ps at SS,
                      hold +5.3 ps at FF, 68.522 mW
clocks-lp-3s          ``check-clocks`` with sign-off's own extraction of signoff-lp-3 in place of the views':
                      no tree pin over the limit; worst ``clkbuf_leaf_11_apb_pclk/A`` 59.18 ps at SS in both modes
====================  =============================================================================

The pin stays 0.8 ps inside the limit. The layout's final DEF digest is in
``eco/release_1_3_lp_final_def.sha256``.

The clean run
-------------

``make signoff`` of ``d499ca3`` on a fresh clone with 15 cores (run rel16-1): exit status 0 in 13,644 s
(227 minutes). Beside its first 45 minutes ran signoff-lp-3, clocks-lp-3s and checks-compact-s40 on
the working tree's build. From its step log::

    end layouts: pass (2107 s)
    end digests: pass (1 s)
    end frozen check of tone_extractor_a0_trial: pass (151 s)
    end sign-off of tone_extractor_compact: pass (1142 s)
    end sign-off of tone_extractor_eco: pass (1103 s)
    end sign-off of tone_extractor_short: pass (1018 s)
    end sign-off of tone_extractor_fast: pass (1204 s)
    end sign-off of tone_extractor_lp: pass (1118 s)
    end sign-off of tone_extractor_a0: pass (1019 s)
    end sign-off of tone_extractor_a1: pass (1079 s)
    end checks of tone_extractor_compact: pass (366 s)
    ...
    end checks of tone_extractor_a1: pass (521 s)
    end release sign-off of tone_extractor_compact: pass (916 s)
    end make signoff: pass (13644 s)

All eight final DEFs equal their recorded digests. Each record run ended in ``SIGNOFF PASS`` with 28
passed; the lock shows as not applicable in them, since the locked files were placed beside the clone
only after the record runs had started. The release run compared them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tone_extractor_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The locked files equal the committed ones, and the record runs signoff-compact-16g and signoff-lp-3,
made on the same two changed DEFs in the working tree, compared the lock and passed. The figures that the
record runs wrote to ``runs/signoff.csv`` equal those of signoff-compact-16g and signoff-lp-3.

The project's checks passed on all seven outlines, the compact outline's spare report among them::

    spare_report: PASS every control register lies within 40.0 um of a cluster

Worst clock-tree pin at SS on the views' extraction (``check-clocks``, both modes), rx_clk / apb_pclk:

==================  =================
layout              ps
==================  =================
tone_extractor_eco  49.7 / 35.6
short               58.9 / 39.7
fast                59.3 / 34.5
lp                  58.1 / 59.2
a0, a1              58.7 / 40.2
compact             58.3 / 45.7
==================  =================

checks-compact-s40 ran twelve of the compact outline's checks on the working tree's build before the
clean run had reached them: all passed but the views check, which found that build's ``final.gds``
written after its views. Those views came from compact-16g and the GDS from compact-16h, whose DEFs are
equal; the GDS file is not byte-for-byte repeatable, and the recorded digests are of the DEF. The clean
run wrote its views after its layouts, and its views check passed.

CI (``.ci/run``) on a clean clone of ``95f8857`` with only PATH and an empty HOME passed 25 of 25 steps
in 1,823 s (run ci-16b).

Not run: a repeat of the record runs with the lock beside the clone from the start.
