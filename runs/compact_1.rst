Compact outline: counts, trials and the first layout
=====================================================

The compact outline's floorplan was judged on trial placements at global route before any detailed route, with the trial target (``make DESIGN=tone_extractor_compact trial``).
It runs the route stage's global route (adjustment 0.25 on M2 to M7) on the placed design with ideal clocks, reads setup at SS on the global routes, and estimates the static drop with the bump feed points of the sign-off configuration at the cells' default switching.
The congestion map (``make DESIGN=tone_extractor_compact congestion-map``) bins the trial's route guides over 6 um squares against the adjusted tracks of each direction.

Counts
------

Run counts-15-1 is ``scripts/floorplan_counts.py`` on the final DEF of the low-power layout from the clean run rel14-1.
It gives the placed cell area by region and the nets across lines through the macro columns and rows::

    channel 0 (north)         2459 cells     337.9 um2
    channel 0 (south)         2467 cells     411.8 um2
    east band                11477 cells    1585.5 um2
    north band                7199 cells    1254.6 um2
    south band                  89 cells       9.2 um2
    spine                    27270 cells    4144.3 um2
    west band                 6211 cells     878.3 um2
    total                    63488 cells    9679.6 um2
    line                   north band  north row      spine  south row south band
    channel 0                     624       1008        879        732          2
    pair gap                       30        607       1472         52          3
    south row | south band         98

The specification's section on the compact outline turns these into the band, spine and channel sizes.
The north and south bands and the spine share the 71.76 um of height beside the two macro rows, and the height is what sets the square's side.

Trials
------

Every trial has release 1.4's synthesis (48,808 cells) and no spares.
A gcell edge counts when its global route uses more than the 75% of its tracks that the adjustment leaves; no trial had an edge beyond its tracks.

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan and placement
     - edges over the adjusted tracks
     - setup at SS on global routes
     - drop estimate VDD / VSS
   * - F1
     - north band 16.2 um, spine 49.08 um, south band 6.48 um, maps centred on the spine, density 0.60
     - 128 (worst gcell 2 tracks over)
     - +131.1 ps
     - 2.82% / 3.07%
   * - F2
     - F1 with placement density 0.45
     - 292
     - +104.6 ps
     - 2.25% / 2.06%
   * - F3
     - spine 51.24 um, south band 4.32 um, maps beside the spine
     - 403
     - +155.8 ps
     - 2.52% / 2.38%
   * - F3b
     - north band 12.96 um, spine 54.48 um, south band 4.32 um, maps beside the spine
     - 255
     - +148.2 ps
     - 2.32% / 2.29%
   * - F4, F4b
     - F3b and F1 with the placer's routability aim at 1.0 of the adjusted tracks
     - 213, 227
     - +94.8, +149.5 ps
     - 2.34% / 2.47%, 3.16% / 2.93%
   * - F5, F5b
     - F4 and F4b with the registers of the input registers, classifier and steering held in the west band
     - 3,551, 4,602
     - +8.4, +38.9 ps
     - not read
   * - F6, F6b
     - F3b and F1 with the routability aim at 0.9
     - 241, 193
     - +130.8, +132.7 ps
     - not read

F1 is the floorplan that the counts give.
Its map (``doc/congestion_compact_trial.png``) and the router's report put the excess in two places: the spine between channel 0 and channel 1 (x 120 to 156 um, y 100 to 130 um), where the steering sits and both wide buses pass, and the mouth of channel 0, where the bank pair's read nets cross the east bank of the pair on M6.
The bins over the tone maps came to 95.7% of the adjusted tracks, where the FFT bus crosses them on M6 alone.
The worst bins read::

    bin x   18.0 y  108.0 horizontal  95.7% of adjusted tracks
    bin x  132.0 y  114.0 horizontal  92.8% of adjusted tracks
    horizontal: mean 24.4%, bins over 90% 4, over 100% 0
    vertical: mean 16.3%, bins over 90% 1, over 100% 0

Each later trial started from one of those causes.
F2 spread the cells to take them out of the spine, and the longer wires raised the count.
F3 and F3b moved the maps out of the spine's height and gave the spine height from the two bands. The maps' bins cleared, and the count went up with the new placement.
F4 to F6 let the placer swell cells where its own global route comes near the adjusted tracks, which left the counts between 193 and 241.
F5 held the west band's units there, as the plan has them, so that the write buses would leave over the macro rows. Their 1,024 nets then crowded M6 over the west column of banks, and the count rose twenty-fold.
Between the trials the count moved by about 150 edges with each new placement, and no change of the floorplan took it to zero.
We took F1, the floorplan from the counts, with the fewest edges, and started detailed routing with its one-track excess.
This departs from the rule that detailed routing waits for a global route with no overflow, if overflow is read against the adjusted tracks.
A0's placement in the full outline read 72 such edges in the same trial (run cal-a0-1) and routed with no violation.

The drop estimate at default switching read 65 mW where sign-off reads 67.9 mW for A0.
On A0's placement the same estimate read 1.93% and 2.34% where sign-off's ir check read 1.39%, so it reads high by a factor of 1.4 to 1.7, and F1's 3.07% stands for about 2% at sign-off.
We did not widen the M5 and M6 straps: M6 is the layer that the spine and the macro rows are short of, and sign-off's ir check decides.

First layout
------------

Two layouts went to routing side by side, with A0's 28 spare clusters at centres from their trial's registers: F1 and F4.

.. list-table::
   :header-rows: 1

   * - layout
     - trial with spares, edges over / setup
     - route stage, edges over (three global routes)
     - router violations
     - SS setup, FF hold, shift FF hold
   * - F1 (kept), run compact-1
     - 138 / +60.2 ps
     - 109, 76, 89
     - 0
     - +127.8, +6.9, +6.9 ps
   * - F4
     - 251 / +121.5 ps
     - 302, 264, 260
     - 0
     - +130.1, +7.2, +4.3 ps

Both routed clean, and F1 is kept since it is the floorplan derived from the counts and has the lower excess at every global route.
Its final netlist was proved equal to ``rtl/`` (``make equiv DESIGN=tone_extractor_compact EQUIV_NETLIST=build/tone_extractor_compact/final.v EQUIV_NAME=final``, EQUIVALENT), and a sign-off run without ``--record`` (signoff-compact-1) passed every check but ``record``, which only a recorded run can pass: setup at SS +139.0 ps, hold at FF +6.7 ps, 0 DRC markers, static drop 1.64% (10.3 mV), 67.86 mW, die 59,575 um2, utilization 57.4%.

Spares
------

The project's checks then failed on the spare report alone::

    buffer control             392    12.5    45.2
    spare_report: FAIL u_buffer_control.capture[4]$_SDFF_PP0_ lies 45.2 um from its nearest cluster, over 40.0 um

The register is one of the two capture registers in channel 0's north half.
The trial had placed it 38 um further south, near the channel's mouth, and the weighted means of A0's plan had set no centre near either place.
On F1's trial placement the means left the farthest control register 59.8 um from every centre, whether with 28, 30, 32 or 34 clusters, so more clusters alone do not close the gap.
A second plan from the registers of the first layout's placement (28 clusters) failed the same way on its own placement (44.6 um, ``u_classifier.tone_data[79]``), since the registers move with the clusters.
``scripts/spare_plan.py`` got ``--cover-um``: after the means it adds a cluster at the control register farthest from every centre until each lies within that distance.
With 24 clusters by the means and a cover of 25 um on F1's trial placement, the plan has 33 clusters (594 cells), and A0's plan is reproduced unchanged without the option.
The layout with that plan (run compact-2) has every control register within 37.6 um of a cluster, at placement and after routing.

Its route left two corner-spacing markers, on M3 and M4 in the spine at (151.77, 130.20) and (152.40, 129.11) um.
The ECO stage moves the cells beneath one site east and routes every net again, as for A0 (run compact-3), which leaves the router no violation::

    SS  setup   126.0  tns       0.0  hold   14.7 ps
    FF  setup   262.9  tns       0.0  hold    7.7 ps
    shift FF  setup   751.1  hold    7.7 ps

The clean run rel15-1 rebuilt this layout to its digest and its record run found one marker of rule V0.M1.AUX.3 at (27.19, 196.96) um, in the west band, in a window that our first run had not drawn on the first layout.
The point joined the ECO points, so the stage moves the cells under all three points and routes every net again (run compact-4, commit ``0e24e3e``)::

    SS  setup   126.4  tns       0.0  hold   16.9 ps
    FF  setup   262.9  tns       0.0  hold    7.7 ps
    shift FF  setup   749.9  hold    7.7 ps

Every control register stays within 37.6 um of a cluster.
That layout is the one released, and its final DEF digest is in ``eco/release_1_5_compact_final_def.sha256``.
Its sign-off, checks and release run are in ``runs/release_1_5.rst``.
