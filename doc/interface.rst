Interface
=========

The tone extractor has two clock domains, rx_clk (1.12 GHz) and apb_pclk (100 MHz), which are asynchronous.
Every port below is sampled or driven on the rising edge of the clock in its row.
``LANES`` is 3 in the delivered design, and lane buses are packed with lane 0 in the low bits.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``rx_clk``
     - in
     - 1
     -
     - receive clock, 0.8928 ns
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receive-domain reset, active low
   * - ``fft_valid``
     - in
     - 1
     - rx_clk
     - beat valid; no backpressure
   * - ``fft_sym_start``
     - in
     - 1
     - rx_clk
     - first beat of a symbol, qualified by ``fft_valid``
   * - ``fft_ppdu_start``
     - in
     - 1
     - rx_clk
     - first symbol of a PPDU, qualified by ``fft_valid`` and ``fft_sym_start``
   * - ``fft_data``
     - in
     - 512
     - rx_clk
     - tone 2b in [255:0], tone 2b+1 in [511:256]
   * - ``sigb_valid``
     - in
     - 1
     - rx_clk
     - one RU allocation subfield
   * - ``sigb_ru_alloc``
     - in
     - 8
     - rx_clk
     - HE-SIG-B RU allocation subfield
   * - ``sigb_band``
     - in
     - 2
     - rx_clk
     - 20 MHz subchannel of the subfield, 0 is the lowest
   * - ``sigb_center_26``
     - in
     - 1
     - rx_clk
     - centre 26-tone RU bit, sampled with ``sigb_last``
   * - ``sigb_last``
     - in
     - 1
     - rx_clk
     - last subfield of the common field; starts the build, with or without ``sigb_valid``
   * - ``lane_valid``
     - out
     - LANES
     - rx_clk
     - lane carries a data tone
   * - ``lane_first``
     - out
     - LANES
     - rx_clk
     - first tone of the symbol on this lane
   * - ``lane_last``
     - out
     - LANES
     - rx_clk
     - last tone of the symbol on this lane
   * - ``lane_user``
     - out
     - 6 x LANES
     - rx_clk
     - user tag of the tone
   * - ``lane_tone``
     - out
     - 10 x LANES
     - rx_clk
     - tone index t (subcarrier t - 512)
   * - ``lane_data``
     - out
     - 256 x LANES
     - rx_clk
     - scaled tone, all eight chains
   * - ``pilot_valid``
     - out
     - 1
     - rx_clk
     - pilot stream carries a pilot
   * - ``pilot_user``
     - out
     - 6
     - rx_clk
     - user tag of the RU that holds the pilot
   * - ``pilot_tone``
     - out
     - 10
     - rx_clk
     - tone index of the pilot
   * - ``pilot_data``
     - out
     - 256
     - rx_clk
     - pilot tone as received, not scaled
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB-domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - read data, zero outside a read access phase
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - always 1 outside reset; every access completes in its first access phase
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - error response, see the register map
   * - ``irq``
     - out
     - 1
     - apb_pclk
     - level interrupt, OR of enabled causes, driven by a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - per chain
     - scan chain outputs, 0 while ``scan_en`` is 0

Within a tone, chain c occupies bits [32c+31:32c], with I in [32c+15:32c] and Q in [32c+31:32c+16], both two's complement.
Each of the 16 scan chains runs on one clock. Scan insertion shares the chains between the two clocks in proportion to their flip-flops and writes the assignment into its chain report. The RTL ties ``scan_out`` to 0.

Input stream
------------

A symbol is 512 valid beats. Beat b carries tones 2b and 2b+1, and tone t stands for subcarrier t - 512.
``fft_sym_start`` marks beat 0, and ``fft_ppdu_start`` together with it marks the first symbol of a PPDU.
Valid beats may come with gaps of any length, and the next symbol may start on the cycle after beat 511.
The source must not start symbols closer than 512 cycles apart, first beat to first beat, which holds whenever a symbol has 512 beats.

.. list-table:: Framing cases
   :header-rows: 1

   * - case
     - outcome
   * - ``fft_sym_start`` before beat 511 of the current symbol (short symbol)
     - the data tones of the partial symbol are dropped, its pilots have already left, ``IRQ_STATUS.FRAME`` is set, and the new beat starts a symbol
   * - a valid beat after beat 511 without ``fft_sym_start`` (long symbol)
     - the beat is dropped and ``IRQ_STATUS.FRAME`` is set once for the symbol
   * - valid beats before the first ``fft_sym_start`` after a reset
     - dropped, no error
   * - ``fft_ppdu_start`` without ``fft_sym_start``
     - ignored; the beat is taken as a plain beat

Tone classes and the map
------------------------

Each PPDU uses one allocation set, which holds a tone map, an RU table and the per-lane segment lists.
A tone is null, pilot or data.
Nulls are dropped.
Pilots leave on the pilot stream in tone order, one per cycle, with the user tag of their RU.
At most one pilot can fall in a beat, because every pilot of the 80 MHz tone plan is an even subcarrier and a beat holds one even and one odd subcarrier.
Data tones leave on the lane that the RU table gives their RU, in tone order within the lane.

The RU tone ranges and pilot positions are those of IEEE Std 802.11ax-2021, Table 27-9 and subclause 27.3.12.13 (80 MHz).
The decoder accepts RUs of 26, 52, 106, 242, 484 and 996 tones, with 24, 48, 102, 234, 468 and 980 data tones.
A 484-tone RU is split into two equal parts and a 996-tone RU into LANES near-equal parts, the first parts taking the extra tone (327, 327 and 326 for three lanes).
Parts are contiguous in tone order and go to different lanes.

Lane assignment takes the parts largest first, and RUs of one size in ascending tone order.
Each part goes to the lane with the fewest data tones so far, the lowest lane number on a tie.
Over every allocation that the decoder accepts, no lane carries more than 509 data tones, the bound that the symbol period sets.

Output streams
--------------

Symbol k is read out after its last beat has been written.
For each lane with data tones in the allocation, the lane carries the lane's tones of the symbol on consecutive cycles, all lanes starting in the same cycle.
``lane_first`` is set on the lane's first tone and ``lane_last`` on its last; both are set for a lane with one tone.
A lane with no tones in the allocation stays idle.
Outside a tone, ``lane_valid``, ``lane_first`` and ``lane_last`` are 0 and the lane's tag and data outputs hold their last values.
Likewise the pilot tag and data outputs hold while ``pilot_valid`` is 0.
The one exception is the start of an rx reset, when tones and pilots already on their way may still reach the tag and data outputs with valid 0 (see "Outputs in an rx reset" under Resets).

The first tone of every lane with tones appears at most 11 rx_clk cycles after the cycle in which the symbol's last beat is on the ports; the delivered design takes 10.
A balanced allocation (the 996-tone RU) drains in 327 cycles with three lanes.

The scaler multiplies every 16-bit component by 2 to the power g, where g is the user's signed 4-bit gain shift (-8 to +7).
For g > 0 the result saturates to -32768 and 32767.
For g < 0 the result is rounded half away from zero, so -3 shifted right by 1 gives -2 and 3 gives 2.
For g = 0 the data pass unchanged.

Pilots leave in tone order, at most one per cycle, with no fixed latency. A pilot leaves within 8 cycles of its beat at the ports.

Allocation sources
------------------

The next PPDU's allocation set is built from one of two sources.

**HE-SIG-B.** The common field of an 80 MHz HE MU PPDU gives one 8-bit RU allocation subfield for each 20 MHz subchannel, on ``sigb_valid`` with ``sigb_band``, and the centre 26-tone bit with ``sigb_last``.
Subfields may come in any order, and a later subfield for the same subchannel overrides an earlier one.
``sigb_last`` alone starts the build, with the subfields received since the previous ``sigb_last``.
The subfields are decoded as in Table 27-26 of IEEE Std 802.11ax-2021, with each 20 MHz subchannel's RUs placed in the 80 MHz tone plan.
The user-count bits of a subfield are ignored, so an RU with users carries one user tag.
An RU without users has null tones and takes no user number.
Users are numbered 0, 1, 2 and on in ascending tone order of their RUs, the centre 26-tone RU included where it falls.
That number is the user tag, and the gain shift is the user's field of ``SIGB_GAIN`` in the rx copy (see Commit handshake).

The codes of the RUs of 242 tones and more are these:

.. list-table::
   :header-rows: 1

   * - code
     - RU
     - users in this subfield
   * - 113
     - 242-tone RU
     - none, and the RU has no users
   * - 192 to 199
     - 242-tone RU
     - one
   * - 114
     - 484-tone RU
     - none here, as the RU's users may be in the other content channel
   * - 200 to 207
     - 484-tone RU
     - one
   * - 115
     - 996-tone RU
     - none here, as the RU's users may be in the other content channel
   * - 208 to 215
     - 996-tone RU
     - one

Subchannels 0 and 2 are in content channel 1 and subchannels 1 and 3 in content channel 2, so the two subchannels of a half always come from different content channels.
A 484-tone RU is signalled when both subchannels of its half give a 484-tone code, 114 or 200 to 207.
It has users, and one user tag, when either of the two gives 200 to 207, and its tones are null when both give 114.
A single-user 484-tone RU therefore arrives as 114 and 200 to 207 in either order.
Likewise a 996-tone RU is signalled when all four subchannels give a 996-tone code, 115 or 208 to 215, and has users when any of them gives 208 to 215.

Releases 1.0 to 1.3 and the base layout A0 read 114 and 115 as RUs without users and accept a 484 or 996-tone RU only when all its subchannels give codes of one kind, with users or without.
They reject a 484-tone RU whose two subchannels differ on users, such as 114 and 200, and a 996-tone RU whose four do.
Allocations whose subchannels agree decode the same in every release.

**Trigger user list.** The MAC writes ``USER_COUNT`` and the entries ``USER[0]`` to ``USER[USER_COUNT-1]``, each with its RU index, user tag and gain shift, then writes ``COMMIT``.
The RU index is bits B7 to B1 of the trigger frame's RU Allocation subfield for 80 MHz: 0 to 36 for 26-tone RUs, 37 to 52 for 52-tone, 53 to 60 for 106-tone, 61 to 64 for 242-tone, 65 and 66 for 484-tone and 67 for the 996-tone RU.

An allocation is rejected, with ``IRQ_STATUS.ALLOC`` set and nothing armed, when any of these holds:

* a subfield is reserved (116 to 127, 216 to 255), or a subchannel is missing at ``sigb_last``
* a 484-tone code stands beside a code of another kind in its half, or a 996-tone code is given on fewer than four subchannels
* the centre 26-tone bit comes with a 996-tone RU
* ``USER_COUNT`` is 0 or above 37, or an RU index is above 67
* two RUs overlap

Allocation sets and their order
-------------------------------

There are two allocation sets, 0 and 1, each a map macro with its own RU table and segment lists in flip-flops.
At any time one set may be active, and the other idle.

* A build writes only a free set, which is a set that is neither active nor used by a symbol buffer that is being written or read.
  A build that finds the other set still in use waits until the last symbol read with it has left.
* A set is armed only when its build is complete.
* At ``fft_ppdu_start`` an armed set becomes active and is disarmed.
  With nothing armed, the PPDU keeps the active set and ``IRQ_STATUS.NOMAP`` is set.
  Symbols with no valid set, as after an rx reset, are null, whether or not they start a PPDU; ``IRQ_STATUS.NOMAP`` is set only at ``fft_ppdu_start``.
* A symbol uses the set that was active at its first beat. Its read keeps that set after a later PPDU start.

Both sources can ask for a build.

.. list-table:: Requests that meet on the idle set
   :header-rows: 1

   * - case
     - outcome
   * - ``sigb_last`` while the idle set holds an armed trigger allocation
     - the SIG-B build takes the idle set; if the last commit copied had BUILD set, the trigger allocation is rebuilt from the rx copy of the user list as soon as a set is free again, and ``STATUS.ARMED`` shows 0 until then; otherwise it is dropped
   * - a commit with BUILD while a SIG-B allocation is armed
     - the trigger build waits until a PPDU start has taken the SIG-B allocation and a set is free, then arms it for the next PPDU; ``STATUS.ARMED`` shows 0 until then
   * - ``sigb_last`` and a commit in the same cycle, or during each other's build
     - the SIG-B build goes first; the trigger build follows it as above
   * - a commit with BUILD while a trigger allocation is armed
     - the new list replaces the armed one
   * - a commit without BUILD while a trigger build waits for a free set, or a displaced trigger allocation waits for its rebuild
     - the build or rebuild is dropped, because the rx copy now holds the new tables; a build that has started goes on
   * - ``sigb_last`` during a SIG-B build
     - the running build is abandoned and restarted with the new subfields
   * - ``fft_ppdu_start`` while a build is starting or running
     - the running build goes on into the idle set, which is not armed yet; the PPDU keeps the active set and ``IRQ_STATUS.NOMAP`` is set. A SIG-B build starts two rx_clk cycles after the cycle of ``sigb_last``, but no build starts in the two cycles after the cycle of a PPDU start, and a commit's copy taken by the cycle of a start holds it until six cycles after the copy. A build disarms the set armed before it when it starts, and a PPDU start before then takes that set.
   * - a commit or ``sigb_last`` during a PPDU
     - the build waits for a free set, then arms it for the next PPDU

A build takes at most 1,400 rx_clk cycles once a free set is available, and a set becomes free at most 520 cycles after the last beat of the last symbol that used it.
So the next PPDU's first beat must come at least 1,950 cycles after ``sigb_last`` or after ``STATUS.BUSY`` falls.

Registers
---------

All registers are 32 bits on apb_pclk. Unlisted bits read 0 and ignore writes; unlisted addresses read 0, ignore writes and answer without error.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5458_0303: block code 0x5458, LANES in [3:0], version in [11:8], 3 in release 1.4 (see below)
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ARMED, an armed allocation set waits in the rx domain and no trigger allocation waits for a build; [1] BUSY, a commit is being copied; [2] ACTIVE, the rx domain has a valid active set
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - [0] DONE, a commit was copied; [1] NOMAP; [2] RXRST, an rx reset happened; [3] FRAME; [4] ALLOC
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - one enable per ``IRQ_STATUS`` bit
   * - 0x010
     - ``COMMIT``
     - WO, reads 0
     - writing copies ``USER_COUNT``, ``USER`` and ``SIGB_GAIN`` into the rx domain; [0] BUILD, build a trigger allocation from the copy
   * - 0x014
     - ``USER_COUNT``
     - RW
     - [5:0] number of users, 1 to 37
   * - 0x020 to 0x030
     - ``SIGB_GAIN[0..4]``
     - RW
     - eight signed 4-bit gain shifts per register; user n is in register n/8, bits [4(n%8)+3:4(n%8)]; users 37 to 39 are unused and read back as written
   * - 0x100 + 4n, n = 0 to 36
     - ``USER[n]``
     - RW
     - [6:0] RU index; [13:8] user tag; [19:16] gain shift

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered on apb_pclk.
A W1C write in the same cycle as a new event leaves the bit set.

The version field tells software which SIG-B decode and interrupt crossing the block has.

.. list-table:: ``ID`` by release, with three lanes
   :header-rows: 1

   * - release
     - version
     - ``ID``
   * - 1.4
     - 3
     - 0x5458_0303
   * - 1.1 to 1.3, and the base layout A0
     - 2
     - 0x5458_0203
   * - 1.0
     - 1
     - 0x5458_0103

Interrupt events
~~~~~~~~~~~~~~~~

DONE and RXRST arise in the APB domain. NOMAP, FRAME and ALLOC arise in the rx domain, and each crosses to apb_pclk on its own, as a toggle that the APB side samples through a two-flop synchroniser and returns to the rx domain through another.
The rx domain changes a cause's toggle only when the returned copy equals it, that is once the APB side has seen the previous change.
An event that comes while a change is in flight waits in the cause's pending flag and is sent when the copy has come back; all events that wait together go as one change.

* Every event sets its ``IRQ_STATUS`` bit, and ``irq`` where the bit is enabled, however closely events follow one another, even in consecutive rx_clk cycles.
* A lone event sets its bit within five apb_pclk cycles. One that waits behind another sets it within nine apb_pclk cycles of the event.
* Events of one cause that come within one round trip of each other, about three apb_pclk cycles and three rx_clk cycles, may merge: the bit is set once for them, and ``IRQ_STATUS`` counts no events.
* An event that comes after the APB side has seen the previous change goes on its own, so a bit that software has cleared is set again by any later event.
* A W1C write in the same cycle as the setting of a bit leaves the bit set.
* The three causes are independent of each other.

Resets and events:

* ``rx_rst_n``: the pending flags clear at once, and the toggles four rx_clk cycles after the rx domain's alive flag falls. The APB side ignores the rx causes while its copy of the alive flag is low, so an event in flight when the reset reaches the rx domain may be lost, and no event is reported for the clearing. ``IRQ_STATUS.RXRST`` is set within five apb_pclk cycles after the rx domain leaves reset, and only for an rx reset that no APB reset overlaps. The returned copies have settled by then, since the reset lasts at least eight apb_pclk cycles. A toggle is first sent four rx_clk cycles after the alive flag rises, and an event in those cycles waits in its pending flag and is reported with ``IRQ_STATUS.RXRST`` or after it.
* ``apb_presetn``: the synchronisers and copies on the APB side have no reset and follow the toggles, so the returned copies keep coming back and no cause stalls. A change that the APB side sees while it is in reset sets no bit; one that it sees from the first cycle after the reset on sets its bit.
* Both: every toggle, flag and bit returns to its reset value, and nothing is reported.

Release 1.0 sent each event as a change of its toggle at once, so two events of one cause between two samples of apb_pclk cancelled and set no bit.

Commit handshake
~~~~~~~~~~~~~~~~

A write to ``COMMIT`` sets ``STATUS.BUSY`` and raises a request towards the rx domain.
The rx domain copies the APB-domain tables in one cycle once the request has passed its synchroniser, then acknowledges.
The decoder reads its copy for the whole of a build, so a commit written during a build is copied when the build ends, and ``STATUS.BUSY`` stays up until then.
A SIG-B build takes the gains of the last commit copied before it starts.
``STATUS.BUSY`` falls and ``IRQ_STATUS.DONE`` is set when the acknowledge has returned and the request has been withdrawn and acknowledged again.
While ``STATUS.BUSY`` is 1, writes to ``COMMIT``, ``USER_COUNT``, ``USER`` and ``SIGB_GAIN`` are not performed and answer with ``apb_pslverr``; reads are served.
``STATUS.ARMED`` is a synchronised copy of the rx-domain armed flag, so it lags the rx domain by up to three apb_pclk cycles.

Resets
------

Each reset is asynchronous at its pin and passes a two-flop synchroniser in its own domain, which delays both of its edges.
The registers themselves reset synchronously.
So a domain is in reset from the second rising edge of its clock after the pin falls until the second rising edge after the pin rises, and its registers take their reset values at the third edge after the pin falls.
The lane and pilot outputs in and after an rx reset are given in the next subsection.
Both clocks must run while either reset is asserted, and each reset must be held for at least 8 cycles of apb_pclk (80 ns), which also covers 80 cycles of rx_clk.
Outside a reset either clock may stop; interrupt events and a commit in flight complete once both clocks run.
While a domain is in reset, every clock gate in that domain is enabled, so that gated registers take their reset value.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rx_rst_n`` alone
     - the symbol in flight and both symbol buffers are dropped, lanes and pilots go idle as "Outputs in an rx reset" gives, both allocation sets become invalid, a pending rebuild is dropped, the rx copy of the user list and of ``SIGB_GAIN`` is cleared (a SIG-B build uses gain 0 until the next commit), and ``IRQ_STATUS.RXRST`` is set; APB registers keep their values, and ``STATUS.ARMED`` and ``STATUS.ACTIVE`` fall
   * - ``apb_presetn`` alone
     - all APB registers return to their reset values and ``irq`` falls; a commit whose copy the rx domain has not yet confirmed, five rx cycles after taking it, is cancelled: a copy not yet taken leaves the rx copy as it was, and one taken but not yet confirmed clears it as an rx reset does (a SIG-B build uses gain 0 until the next commit) and drops a trigger build or rebuild that waits for a free set; a confirmed copy is built, and the running PPDU goes on with its allocation set
   * - both
     - every register returns to its reset value, and ``IRQ_STATUS.RXRST`` stays 0 because the APB domain was in reset when the rx reset was seen

Reset values: ``STATUS`` 0, ``IRQ_STATUS`` 0, ``IRQ_ENABLE`` 0, ``USER_COUNT`` 0, ``SIGB_GAIN`` 0, ``USER`` 0.

No port accepts a transfer while the logic behind it is in reset.
During an rx reset, beats and SIG-B subfields are ignored.
During an APB reset, ``apb_pready`` is 0 and accesses are not performed; a commit request is not raised.
A beat, subfield or APB access in the first cycle after its reset ends is accepted normally.

Outputs in an rx reset
~~~~~~~~~~~~~~~~~~~~~~

Edges are the rising edges of rx_clk counted from the fall of ``rx_rst_n`` in functional mode: edge 1 is the first edge that samples the pin low.
Until edge 2 the outputs go on as without a reset, so a tone or pilot of the symbol in flight may still appear with its valid bit set; it is not part of any later symbol.
From edge 3 every output group follows the table, through the rest of the reset and after it, until the first tone or pilot of a symbol whose first beat is accepted after the reset.
Nothing at these outputs marks the end of the reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - outputs
     - edges 3 to 5
     - from edge 6, and after the reset
   * - ``lane_valid``, ``lane_first``, ``lane_last``
     - 0
     - 0 until the lane's first tone of a symbol accepted after the reset
   * - ``lane_user``, ``lane_tone``, ``lane_data``
     - may change: tones that had been read from a symbol buffer before the reset acted still pass through the lane's output stages, with valid 0, and are dropped
     - hold their values from edge 5 until the lane's next tone
   * - ``pilot_valid``
     - 0
     - 0 until the first pilot of a beat accepted after the reset
   * - ``pilot_user``, ``pilot_tone``, ``pilot_data``
     - may change at edge 3 only: a pilot whose beat came before the reset acted still reaches the output register, with ``pilot_valid`` 0, and is dropped; from edge 4 they hold
     - hold until the next pilot

So the tag and data outputs of both streams are fixed from edge 6 of the reset until the stream's next valid tone, whatever the inputs do meanwhile, and their values then are those of the last tone or pilot that reached the outputs, valid or dropped.
After power-up they hold values without meaning from edge 6 of the first rx reset until the first tone or pilot.
A reset shorter than the 80 rx_clk cycles above is outside this description.

Scan and test
-------------

With ``scan_en`` at 1, every flip-flop shifts from ``scan_in`` to ``scan_out`` of its chain on its own clock.
``test_mode`` holds the chip enables of all ten macros low and bypasses both reset synchronisers, so that ``rx_rst_n`` and ``apb_presetn`` reset directly.
Both are held at 0 in functional mode.
