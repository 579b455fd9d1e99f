Interrupt events test of release 1.1
====================================

In release 1.1 each rx-domain interrupt cause (NOMAP, FRAME, ALLOC) still crosses to apb_pclk as a toggle, but the rx domain changes the toggle only once the APB side has returned the previous change.
An event that comes in between waits in the cause's pending flag.
Release 1.0 changed the toggle at every event, so two events of one cause between two samples of apb_pclk cancelled and left the ``IRQ_STATUS`` bit at 0.

The bench test ``irq_events`` was written from the Interrupt events subsection and the Resets section of the Interface document, and run on both releases.
The bench change is ``eco/tb.patch``. It adds the test, expects version 2 in ``ID`` (0x5458_0203), and prints the latency figure only in runs that checked tones, because ``irq_events`` reads no symbol and its 0 became the sign-off's minimum latency.

Events
------

Every event is made at the ports with no allocation set valid, so no tone leaves the lanes.

.. list-table::
   :header-rows: 1

   * - cause
     - input
     - closest spacing (rx_clk cycles)
   * - NOMAP
     - ``fft_ppdu_start`` with ``fft_sym_start`` while nothing is armed
     - 1
   * - FRAME
     - ``fft_sym_start`` while a symbol is open (short symbol)
     - 1
   * - ALLOC
     - ``sigb_last`` with no subfield since the previous one (subchannels missing)
     - 3

A PPDU start is also a symbol start, so the NOMAP trials expect FRAME as well.
ALLOC events cannot come in consecutive cycles, because a ``sigb_last`` during a SIG-B build abandons it and the rejection comes three cycles after its ``sigb_last``.
In a trial run with ALLOC spacings of one and two cycles, no such pair cancelled on release 1.0, while pairs three cycles apart did, so the test uses three.

Time is counted in apb_pclk rising edges after the rx_clk edge that samples the event's input.
``IRQ_ENABLE`` holds only the cause under test, and a monitor notes each edge at which ``irq`` rises, so the bit was set one edge earlier.
A bit set at the fifth edge after its event meets the bound of five cycles.

Trials
------

.. list-table::
   :header-rows: 1

   * - group
     - trials
     - check
   * - bursts
     - 72
     - two and three events in consecutive cycles (every third for ALLOC), 0 to 11 rx_clk cycles after an apb_pclk edge: the bit and ``irq`` are set, and no other bit
   * - pairs
     - 472
     - two events 1 to 40 cycles apart (3 to 40 for ALLOC), each spacing at four phases of apb_pclk, with a W1C before and a read after each trial
   * - cleared between
     - 12
     - software clears the bit once ``irq`` shows the first event, and a second event must set it again within five cycles
   * - W1C sweep
     - 288
     - a W1C of the cause at each of eight apb_pclk edges around the settings of a lone event or of a pair (1 and 5 cycles apart, 3 and 7 for ALLOC)
   * - rx reset
     - 45
     - per cause a cleared bit through a reset, an event in the first accepted cycle after it, and a pair with the reset pin falling 0 to 36 cycles after the last event
   * - APB reset
     - 124
     - one reset without events, then pairs 0 to 160 rx_clk cycles after the trial start, with the reset pin falling three apb_pclk edges after that start
   * - both resets
     - 12
     - a pair just before both resets

The W1C sweep checks the two rules that need an exact cycle:

* For a lone event, the bit must stay set exactly when the write comes no later than the setting. A write in the cycle of the setting must leave it set.
* For a pair, a write in the cycle after the first setting comes before the waiting event's own setting. That setting must then show as a second rise of ``irq``, within nine cycles of the second event.

The test fails if no write of a cause met the cycle of a setting, or the cycle between the two settings of a pair.

The reset trials expect what the Resets and events list gives:

* rx reset: ``RXRST`` is set. An event in flight may be lost, so its bits are free unless ``irq`` showed them before the pin fell. A bit cleared before the reset stays clear. FRAME cannot come in the first cycle after the reset, since no symbol is open then, so the opening symbol goes there and the short one in the next cycle.
* APB reset: a bit whose latest setting (five cycles after the first event, nine after the waiting one) falls at or before the second edge after the pin rises must be 0. Events sampled after the pin rose must set their bits. The rest may go either way.
* Both resets: nothing is reported, ``RXRST`` included.

After every reset trial a lone event of the same cause must set its bit within five cycles, which shows that no cause stalls.

Commands
--------

``W`` is a scratch folder outside the repository, and ``eco/tb.patch`` was applied to the bench of a copy of the project.

::

    mkdir -p $W/v11 && cp -r rtl tb $W/v11/ && patch -d $W/v11 -p1 < eco/rtl.patch
    sed "s|^rtl/|$W/v11/rtl/|" rtl/files.f > $W/v11/files.f
    make sim BUILD=$W RTL_LIST=$W/v11/files.f \
        BENCH_FILES="-f rtl/models.f $W/icg_model.sv tb/tone_extractor_tb.sv" \
        SIM_ARGS="$TIMESCALE +test=irq_events +seed=13"

Release 1.0 runs the same command without ``RTL_LIST``.
Note that the ``sim`` target does not elaborate the design as it stands.
The kit's clock gate cell ``ICGx1_ASAP7_75t_L`` needs a behavioural model, and ``icg_model.sv`` holds the one that the four-state reset simulation writes.
``TIMESCALE`` holds the simulator's option for the bench's timescale of 1ns/1ps (``design.json``), without which the run stops at time 0.
The simulator exits with 0 after a BENCH FAIL too, so the last BENCH line is the verdict.

Results
-------

.. list-table:: failing trials by group
   :header-rows: 1

   * - group
     - trials
     - release 1.0
     - release 1.1
     - 1.1, pending flag never sent
   * - bursts
     - 72
     - 32
     - 0
     - 0
   * - pairs
     - 472
     - 59
     - 0
     - 0
   * - cleared between
     - 12
     - 0
     - 0
     - 0
   * - W1C sweep
     - 288
     - 127
     - 0
     - 24
   * - rx reset
     - 45
     - 0
     - 0
     - 0
   * - APB reset
     - 124
     - 20
     - 0
     - 0
   * - both resets
     - 12
     - 0
     - 0
     - 0

Release 1.0 fails on the cancelling events.
With the default error limit the run stops after 20 errors, all in the first NOMAP bursts.
With ``+max_errors=100000`` it gave 416 errors in 238 trials.
Pairs cancelled up to 10 cycles apart (NOMAP 1 to 10, FRAME 1 to 9, ALLOC 3 to 9).
Three-event bursts passed, because three changes leave one::

    BENCH FAIL irq_events: NOMAP x2 spacing 1 delay 0: irq never rose (rx cycle 367, 327700)
    BENCH FAIL irq_events: NOMAP x2 spacing 1 delay 0: IRQ_STATUS 01000, expected 01010 (rx cycle 401, 357700)
    BENCH FAIL irq_events: FRAME x2 spacing 1 delay 0: irq never rose (rx cycle 5838, 5207700)
    BENCH FAIL irq_events: ALLOC x2 spacing 3 delay 0: irq never rose (rx cycle 11320, 10097700)
    BENCH FAIL irq_events: NOMAP x2 spacing 1 delay 0, W1C 2 cycles after the event: irq never rose (rx cycle 137397, 122557700)
    BENCH FAIL irq_events: NOMAP x2 spacing 1 around an APB reset, delay 132: IRQ_STATUS 00000, expected 01010 (rx cycle 242408, 216227700)
    BENCH FAIL irq_events: 416 errors

Release 1.1 passes, in 267 us of simulated time and under a second of wall time::

    irq_events: 1024 trials, lone events set their bit within 4 apb_pclk cycles, waiting ones within 5
    irq_events: W1C in the setting cycle / between two settings: NOMAP 4/8 FRAME 4/8 ALLOC 4/8
    irq_events: APB reset trials lost 48, either 51, set 24
    BENCH PASS

Full bench on release 1.1
-------------------------

Every run of the bench list in ``design.json``, and ``irq_events``, passed on release 1.1 with the patched bench, two runs at a time.
The sign-off command's bench check passed all 13 runs as well (``--only design,bench``), in 23 s, of which ``irq_events`` took 1.1 s.

.. list-table::
   :header-rows: 1

   * - plusargs
     - result
     - wall time (s)
   * - ``+test=workload +seed=1``
     - BENCH PASS
     - 0.5
   * - ``+test=workload +seed=2``
     - BENCH PASS
     - 0.6
   * - ``+test=paths +seed=3``
     - BENCH PASS
     - 0.4
   * - ``+test=framing +seed=4``
     - BENCH PASS
     - 0.4
   * - ``+test=errors +seed=5``
     - BENCH PASS
     - 0.6
   * - ``+test=review +seed=6``
     - BENCH PASS
     - 0.7
   * - ``+test=resets +seed=7``
     - BENCH PASS
     - 0.2
   * - ``+test=resets +seed=8 +verilator+rand+reset+2``
     - BENCH PASS
     - 0.5
   * - ``+test=handshake +seed=9``
     - BENCH PASS
     - 2.0
   * - ``+test=reset_access +seed=10 +verilator+rand+reset+2``
     - BENCH PASS
     - 0.2
   * - ``+test=reset_access +seed=11``
     - BENCH PASS
     - 0.2
   * - ``+test=sigb +seed=12``
     - BENCH PASS
     - 0.7
   * - ``+test=irq_events +seed=13``
     - BENCH PASS
     - 0.7

Without the new ``ID`` value, ``errors`` fails on release 1.1 with ``register 000 reads 54580203, expected 54580103``.

Bad inputs
----------

Copies of the release 1.1 RTL were broken in scratch folders.
In the first, each cause's toggle takes only the new event when the returned copy is back, so a waiting event is dropped::

    -        tgl_nomap <= tgl_nomap ^ (pend_nomap | nomap_pulse);
    +        tgl_nomap <= tgl_nomap ^ nomap_pulse;

FRAME and ALLOC were changed alike.
The test failed with 48 errors in the 24 W1C sweep trials whose write fell between the two settings of a pair::

    BENCH FAIL irq_events: NOMAP x2 spacing 1 delay 0, W1C 4 cycles after the event: no setting by the waiting event after the W1C (rx cycle 138697, 123717700)
    BENCH FAIL irq_events: NOMAP x2 spacing 1 delay 0, W1C 4 cycles after the event: bit clear at the end, although the W1C came before the waiting event's setting (rx cycle 138697, 123717700)

.. list-table::
   :header-rows: 1

   * - change to release 1.1
     - failing trials
     - first failing line
   * - pending flag never sent
     - 24, W1C sweep
     - ``NOMAP x2 spacing 1 delay 0, W1C 4 cycles after the event: no setting by the waiting event after the W1C``
   * - W1C wins over a setting in the same cycle
     - 15, W1C sweep
     - ``NOMAP x1 spacing 1 delay 0, W1C 3 cycles after the event: irq never rose``
   * - APB-side copies returned through a register that the APB reset clears
     - 9, APB reset
     - ``NOMAP x1 spacing 1 delay 8: irq never rose`` (the lone event after the reset stalls)

Open points
-----------

* The sign-off bench allows at most twelve runs, and ``design.json`` already lists twelve. With ``+test=irq_events +seed=13`` added, the design check failed (``13 runs (at most 12)``). Release 1.1's list of runs therefore drops ``+test=reset_access +seed=11``, which repeats seed 10's test without the random start state, for ``+test=irq_events +seed=13`` (``eco/design.patch``).
* The test was not run on the synthesized or the final netlist.
* A lost waiting event shows only where a W1C falls between the two settings of a pair. In every other trial the first event has already set the bit.
* The bounds are counted from the ports. For ALLOC that includes the three cycles before the build rejects.
