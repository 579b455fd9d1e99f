Tone extractor specification
============================

The tone extractor takes the FFT output of an 80 MHz, eight-chain 802.11ax receiver, two tones of all chains per cycle, and hands each user's data tones to one of three equalizer lanes, with the pilots on a separate stream.
It is one flat block, ``tone_extractor``, in ASAP7 at 1.12 GHz with ten SRAM macros.
A second outline, ``tone_extractor_short``, is built from the frozen netlist of the first and gives up the south 4% of the height.
The ports, registers and the behaviour seen at them are in the interface description; this document covers how the block is built.

Data flow
---------

Tones arrive on the west edge in ascending order, tone t standing for subcarrier t - 512, two tones per beat.
There is no backpressure, so every stage keeps up with one symbol every 512 cycles.

* ``fft_input`` registers the beat and counts beats within the symbol.
* ``tone_classifier`` looks up each tone's map entry, drops nulls, passes pilots to ``pilot_path`` and tags each data tone with its lane L and its running index j within that lane for this symbol.
* ``steering`` writes data tone (L, j) into bank (L + j) mod 4 of the write buffer at row base_L + floor(j/4), where base_L is the sum of ceil(n_l/4) over the lanes l < L and n_l is lane l's tone count.
  When both tones of a beat fall in one bank, which happens only at an RU boundary, the second tone waits one cycle in a single queue entry shared by the four banks and is written in the next cycle.
  The reference model shows that the next beat never needs that bank in that cycle, so one entry is enough.
* When the last write of a symbol has been made, ``buffer_control`` swaps the buffers: the written buffer becomes the read buffer and the other one takes the next symbol.
* All lanes read in lockstep. In read cycle j, lane L reads bank (L + j) mod 4 at row base_L + floor(j/4), so no two lanes meet in a bank. Lane L stops after n_L tones.
* ``lane_crossbar`` selects, for each lane, the bank it read, and ``lane_scaler`` applies the user's gain shift.

The tags that leave with each tone (user, tone index, first and last) are not stored in the banks.
``buffer_control`` rebuilds them from the segment list of each lane, which the allocation decoder writes with each map.
A segment is one RU part on one lane and holds its first lane index, its tone count, user, gain shift, first tone and pilot pattern.
The read side steps the tone tag from one data tone of the RU to the next, skipping the RU's pilot positions and the gap around DC.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which the last beat of a symbol is on the ports. Each row is the rising edge that ends the stage.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
   * - 1
     - input register
     - ``fft_input``
   * - 2
     - class, lane and lane index register
     - ``tone_classifier``
   * - 3
     - bank write port register (row, data, enables)
     - ``steering``
   * - 4
     - last direct write into a bank
     - macro
   * - 5
     - last queued write into a bank
     - macro
   * - 6
     - first read of the new read buffer (address captured)
     - macro, addressed by ``buffer_control``
   * - 7
     - bank output register
     - ``symbol_buffer``
   * - 8
     - lane register after the crossbar
     - ``lane_crossbar``
   * - 9
     - shift register
     - ``lane_scaler``
   * - 10
     - round, saturate and output register
     - ``lane_scaler``

The first tone of every lane is on the ports in cycle 10, one cycle inside the bound of 11.
A read never starts in a bank before its queued write has been made, because each bank has one port, so the swap waits for the queued write to be made.

The drain bound follows from the symbol period.
Symbol N+2 starts writing into symbol N's buffer no earlier than 512 cycles after N's last beat, reaching the banks at edge 515.
N's last read is at edge 6 + n_max - 1, so the busiest lane may carry at most 509 tones.
The largest-first assignment keeps every lane within that bound for LANES = 2 to 4, as the reference model shows over every allocation that the decoder accepts.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``tone_extractor``
     - top: instances, the map macros ``u_map[0..1]`` and their port selection
   * - ``fft_input``
     - input registers, beat count, framing errors
   * - ``tone_classifier``
     - map prefetch, map word 0 select, class and RU lookup, lane and lane index
   * - ``steering``
     - bank select, the queued write, bank write ports shared by both buffers
   * - ``buffer_control``
     - buffer swap, buffer use flags, read scheduler, lockstep row addresses, segment stepping and tags
   * - ``symbol_buffer``
     - four ``sram_256x256``, the port select between write and read, bank output registers, one clock gate
   * - ``lane_crossbar``
     - for one lane, the buffer and bank select and the lane register
   * - ``lane_scaler``
     - for one lane, shift, round, saturate, output register and one clock gate
   * - ``pilot_path``
     - pilot tag lookup and output register
   * - ``alloc_decoder``
     - SIG-B and trigger paths, RU decoding, split and lane assignment, map writer, RU tables and segment lists of both sets, set state, rx side of the commit handshake
   * - ``apb_regs``
     - APB slave, user table, SIG-B gain table, control, status, interrupt, APB side of the commit handshake
   * - ``sram_256x256``, ``sram_256x32``
     - macro wrappers
   * - ``clock_gate``
     - ASAP7 ICG wrapper, test enable on ``scan_en``
   * - ``sync_bit``
     - two-flop synchroniser
   * - ``reset_sync``
     - reset synchroniser with the ``test_mode`` bypass

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - symbol buffer b, bank k (b = 0, 1; k = 0 to 3)
     - fakeram7_256x256
     - 256 rows of one tone (256 bits)
   * - ``u_map[s]`` (s = 0, 1)
     - fakeram7_256x32
     - tone map of allocation set s, word w holding tones 4w to 4w+3

The macros are single-port with one cycle of read latency.
An access with ``ce_in`` high and ``we_in`` low reads the row; with ``we_in`` high it writes it and the read data are not used.
The design uses read data only in the cycle after a read, because the kit's model gives unknown data after a cycle without ``ce_in``.
From release 1.3 each macro's clock runs through a gate in its wrapper that its chip enable opens, so a macro sees a clock edge only in a cycle with an access, and its read data hold between accesses.
The project's simulation models overwrite on a write, where the kit's model ORs the new data into the row.

The macros have a typical timing view only, which every corner reads.
Their delays are derated by 10% at the slow and fast corners, late and early, and from release 1.1 on their setup and hold times are too: a check taken from the typical view at face value could be up to 10% short at the other corners, as the delays could, and a 50 ps hold time becomes 55 ps.
Timing scales a setup check by the late derate and a hold check by the early one, so both take 1.10 (``set_timing_derate -cell_check``, in the SRAM checks' own constraints file of release 1.1).

Bank k of both buffers shares one write data bus from ``steering``. A bank's row address comes from ``steering`` while its buffer is the write buffer and from ``buffer_control`` while it is the read buffer.

Map entries and the RU table
----------------------------

A map entry is 8 bits: class in [7:6] (0 null, 1 data, 2 pilot, 3 not used and taken as null) and the RU table entry in [5:0].
Tone 4w+i sits in bits [8i+7:8i] of word w.

An RU table entry describes one RU part, so a split RU has one entry for each part, numbered consecutively in tone order.
An allocation has at most 37 entries, because the 37 26-tone RUs are the most that 80 MHz holds and splitting a 484 or 996-tone RU adds fewer entries than the smaller RUs it replaces.

.. list-table:: RU table entry, per allocation set
   :header-rows: 1

   * - field
     - bits
     - use
   * - lane
     - 2
     - classifier
   * - user
     - 6
     - classifier (pilots), read side
   * - gain
     - 4
     - read side
   * - count
     - 9
     - data tones in the part
   * - first tone
     - 10
     - tone index of the part's first data tone
   * - pilot pattern
     - 2
     - 0 for 26 and 52-tone RUs, 1 for 106, 242 and 484, 2 for 996
   * - next
     - 6
     - next entry on the same lane in tone order, with a last flag

Each set also holds, per lane, the head entry, the tone count n_L and the row base base_L, and a copy of map word 0.

The read side fetches descriptors through one registered port shared by the lanes.
Each lane asks for its next segment when it starts the current one, and the lowest lane that asks is served first, so a request waits at most LANES - 1 cycles against the 24 cycles of the shortest segment.

Pilot positions of the 80 MHz tone plan (subcarriers, both signs):

* 26 and 52-tone RUs: 10, 24, 38, 50, 64, 78, 92, 104, 118, 130, 144, 158, 172, 184, 198, 212, 226, 238, 252, 266, 280, 292, 306, 320, 334, 346, 360, 372, 386, 400, 414, 426, 440, 454, 468, 480, 494
* 106, 242 and 484-tone RUs: 24, 50, 92, 118, 158, 184, 226, 252, 266, 292, 334, 360, 400, 426, 468, 494
* the 996-tone RU: 24, 92, 158, 226, 266, 334, 400, 468

Within an RU the next data tone after tone t is t + 1, or t + 2 where t + 1 is a pilot of the RU's pattern.
Two gaps are skipped as well: the 996-tone RU steps from subcarrier -3 to 3, and the centre 26-tone RU from -4 to 4.

Allocation decoder
------------------

A build runs in four steps, all in the rx domain.

1. Collect the RU list, at most 37 RUs of (RU index, user tag, gain), from the SIG-B subfields or from the rx copy of the user list.
2. Check it: reserved codes, missing subchannels, overlapping RUs. Each RU covers a set of the 37 26-tone positions (the 996-tone RU all of them, the 484-tone RUs 1 to 18 and 20 to 37), and two RUs overlap when their sets meet.
3. Split and assign: walk the sizes from 996 down to 26, and within a size the RU indices in ascending order. Each part takes the next RU table entry and goes to the least-loaded lane.
4. Write the map, one tone per step in ascending order, filling the RU table's first tone and next fields as each part's first data tone is passed. Then compute base_L and arm the set.

The build is sequential and takes at most 1,400 cycles, which the interface description allows for.

From SIG-B, step 1 reads the RUs of 484 and 996 tones over their subchannels, as Table 27-26 of IEEE Std 802.11ax-2021 gives them from release 1.4 on.
The two subchannels of a half are carried by different content channels, and code 114 or 115 says that the RU's users, if any, are in the other one.

* A half gives a 484-tone RU when both its subchannels give 114 or 200 to 207. The RU has users when either code is 200 to 207, and none when both are 114.
* The four subchannels give a 996-tone RU when each gives 115 or 208 to 215. The RU has users when any code is 208 to 215.
* A 484-tone code beside a code of another kind in its half, a 996-tone code on fewer than four subchannels and the centre 26-tone bit with a 996-tone RU are rejected in step 2.

An RU without users takes no user number, and its tones are null in the map.
Up to release 1.3 the decoder took 114 and 115 as RUs without users and required codes of one kind over an RU's subchannels, so it rejected (114, 200) and (115, 115, 208, 115), for example.
The reference model keeps that decode as a setting (``shared_users=False``), and each case of the bench carries its outcome under both decodes, of which the bench's ``SIGB_SHARED_USERS`` picks one. So one bench and one set of cases serve both.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``rx_clk``
     - ``rx_clk``
     - 0.8928 ns (speed grade 0.78125 ns)
     - 10 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns
     - 10 ns

The user table and gain shifts are written in the APB domain and copied into the rx domain on the commit handshake, so the data path reads only rx-domain flip-flops.
The copy is a qualified crossing: the APB tables do not change while the request is up, and the rx domain loads them with an enable that follows from the synchronised request.
Status levels return through two-flop synchronisers.
From release 1.1 each rx-domain interrupt cause (NOMAP, FRAME, ALLOC) crosses as a toggle with a returned acknowledge: the APB side's synchronised copy of the toggle goes back through a two-flop synchroniser on ``rx_clk``, and the rx domain changes the toggle only when that copy equals it.
An event that comes while a change is in flight sets the cause's pending flag, which is sent as one change once the copy is back.
A change is thus never followed by another before the APB side has sampled it, so two events cannot cancel, and every event is followed by a change that the APB side sees.
The round trip is at most three apb_pclk cycles and three rx_clk cycles, so a lone event sets its bit within four apb_pclk cycles and one rx_clk cycle, and an event that waits within about seven apb_pclk cycles and four rx_clk cycles; the interface gives five and nine apb_pclk cycles.
The APB side's synchronisers have no reset, so the copies keep returning through an APB reset and no cause stalls; an rx reset clears the pending flags at once and the toggles later, as the next paragraphs give.
Release 1.0 sent each event as a change at once, so two events of one cause within one apb_pclk sample cancelled.

Two crossings are correct only in order, and the constraints bound each crossing by one rx_clk period with clock latency ignored, which bounds neither order.

* The APB side takes a change of a toggle as an event only while its copy of the rx alive flag is 1. At an rx reset the alive flag must therefore reach its synchroniser before the cleared toggles reach theirs, and after the reset before the first new change.
* The rx domain confirms a commit copy only if the synchronised request is still up, because an APB reset clears the tables and withdraws the request at one apb_pclk edge and may tear the copy. The withdrawal must reach the request's synchroniser early enough for the confirm to see it.

From release 1.6 both orders are set by rx_clk cycles, not by the layout.
A toggle changes only once the alive flag has held its value for four rx_clk cycles, so it clears four cycles after the flag falls and is first sent four cycles after it rises; events of those cycles wait in their pending flags.
The confirm comes five cycles after the copy is taken and reads the request's first synchroniser stage as it was three cycles after the copy.
The flag and the withdrawal each arrive at most one period after their launch, so the toggles follow the flag by at least three periods (2.68 ns at 1.12 GHz), and the confirm's sample follows the withdrawal by at least two (1.79 ns), less the launch and capture latency differences that the bound ignores.
On the layouts of releases 1.0 to 1.5, whose gaps are one cycle for each order (two after the reset), the measured margin is 0.66 to 0.81 ns at SS (``check-crossings``), so data paths and latency differences there take at most 0.16 ns of a period.
Reset lasts at least 80 rx_clk cycles, so the four cycles are well inside it.
The reset synchronisers' scan bypass is a kit AO22 cell in the RTL, because synthesis once covered the bypass multiplexer with a redundant term that took the raw reset pin into the reset tree while ``test_mode`` was low.
In the RTL of release 1.4 and before, the toggles cleared one cycle after the flag fell and the confirm read the sample one cycle after the copy, so both orders rested on the slack that a layout left on the two paths.
``tb/crossing_order_tb.sv`` asserts both gaps on the RTL through both resets, and ``check-crossings`` measures the margin of each order on a layout.

Each reset passes a ``reset_sync`` in its own domain, two flip-flops that delay both edges, and the registers reset synchronously because ASAP7 scan flip-flops have no reset pin.
While a domain is in reset, every clock gate of that domain is enabled, so that gated registers see the reset.

The modes are ``func`` and ``shift``. Shift holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 100 MHz.
The design has full scan in 16 chains, each in one clock domain, and no chain ends on the first stage of a synchroniser.
Clock gates sit one per symbol buffer and one per lane, with ``scan_en`` on their test enable.
Release 1.3 adds gates on every SRAM clock and on the registers that change seldom, 30 in all, each under the same two rules (Power recovery).

Sizing
------

``LANES`` (2 to 4) sets the size most. It was chosen at the first synthesis to come nearest 50,000 instances.

.. list-table:: Synthesized size at the SS corner, before scan and layout
   :header-rows: 1

   * - LANES
     - instances (10 macros)
     - cell area (um2)
   * - 2
     - 44,842
     - 6,755
   * - 3
     - 49,993
     - 7,489
   * - 4
     - 54,984
     - 8,199

LANES = 3 is the delivered size. A balanced symbol then drains in 327 cycles, and the east edge carries 1,098 pins.
The delivered netlist has 49,142 instances, because synthesis later kept the reset synchronisers as modules of their own, which stops it folding their test-mode bypass into the logic behind them.
The figures come from synthesis runs of the RTL with the shared descriptor port, made with the project's synthesis script and LANES set as a parameter.

Floorplan
---------

The core is square and sized at 42% utilization, counting cells and macros over the core as the sign-off figure does.
At LANES = 3 synthesis gives 8,470 um2 of cells (flip-flops counted at the size of their scan twins) beside 23,046 um2 of macros, so the core is 276.5 um on a side, rounded up to the 2.16 um step that rows, sites and the M1, M3 and M4 tracks share.

From north to south the core holds a north band, a row of four banks, a spine, a second row of four banks and a south band.
The 108.5 um left beside the two 84 um macro rows is shared 26 : 46 : 35 between the bands and the spine, which gives a 26.4 um north band, a 46.6 um spine and a 35.5 um south band in the full outline.
The short outline keeps every macro and every north, west and east pin at its offset from the north-west corner and gives up 11.34 um of the south band.
The chip's floorplan leaves the block 96% of the full die height, 269.568 um, so the trim is 4% of the 280.80 um die rounded up to whole row pairs of 0.54 um, and the short die is 280.80 x 269.46 um.

* Bank k of buffer 0 sits west of a 20 um channel and bank k of buffer 1 east of it, both with their pins in the channel, so the channel holds their bank output registers and the port selection.
  The north row carries banks 0 and 1 (orientations MY and R0), the south row banks 2 and 3 (R180 and MX), so that read outputs, which lie in the lower half of a bank, face the spine. No macro is turned by 90 degrees, which keeps its pins on M4's preferred direction.
* The two map macros sit in the west band beside the input registers, the classifier and the steering.
* Write buses leave the west band along the north and south bands and enter each channel from its outer end. Read buses leave each channel at its inner end and run east along the spine to the crossbar, scalers and output registers in the east band.
* FFT pins are on the west edge and lane and pilot pins on the east edge, both between 7.5% and 88.8% of the full core height below the north edge, which is the middle 85% of both outlines' edges. SIG-B, APB and the interrupt are on the north edge. Clock, resets, scan and test pins are on the south edge.
* Signals route on M2 to M7, with M1 for pin access only.

Power grid
----------

Rails on M1 and M2 follow the rows. Straps run on M5 (0.12 um, 5.4 um pitch) and M6 (0.288 um, 5.4 um pitch) over cells and macros, and the SRAM supply pins on M4 meet the M5 straps.
Narrow M7 straps carry the stack to the M8 and M9 mesh (1.6 um straps, 10.8 um pitch), which forms the block's supply pins.
Static drop is judged at the SS corner with 4 mW for each 256x256 macro and 0.6 mW for each 256x32 macro, fed at assumed bump sites on a 50 um grid for each rail, the VSS grid offset by 25 um from the VDD grid. A bump is taken as 16 um wide and feeds every M9 strap of its rail beneath it.

Clock tree
----------

``rx_clk`` enters at the middle of the south edge.
The tree is built over the registers first, with its estimate on M5 and a bound on skew.
Each macro clock pin then hangs on that tree through a leaf buffer of its own at the pin.
The leaf buffer is fed from the net nearest the pin among those that feed the registers' leaf buffers, so that the macro sits at the registers' depth in the tree.
Of the sizes that keep 48 ps of slew at SS on the macro pin, on the leaf buffer's input and on the feed's other pins, the one that clocks the macro nearest the mean register arrival is taken.
Where no feed is near enough (the south-east banks lie about 100 um from the nearest one), a repeater is placed part of the way along, and its feed may then be one level further up, so that the macro is not clocked a whole stage late.
From release 1.3 each macro's clock pin is driven by its own gate.
The stage then hangs the gate's clock input on the feed in the pin's place, moves the gate next to the pin and puts the leaf buffer between the gate and the pin, so the gate stays in the macro's clock path and its delay counts toward the aim.

Every pin of both trees is held to a transition of 60 ps at every corner (``set_max_transition -clock_path`` in both modes).
Sign-off holds the register clock pins to 60 ps at TT, and the same figure applied to buffers, gates and leaf buffers at SS keeps a pin at TT near 45 ps, since ASAP7 slews at SS run about 1.3 times those at TT.
A looser limit inside the tree would let a slow edge at a buffer input add insertion delay that varies with the corner, which is skew the registers below it see.
The leaf aim of 48 ps is four fifths of the limit, which leaves room for routing over the placement estimate.
The constraints are read again once the tree is built, so the port budgets count from the mean clock arrival at the registers.
LVT is the main flavour, for flip-flops and clock buffers, and SLVT is used only where repair needs it.

RTL freeze
----------

The RTL was frozen at commit ``66adeb1``, the last change to ``rtl/``, with LANES = 3.
The full outline's core is 276.48 x 276.48 um inside a die of 280.80 x 280.80 um, as 42% utilization gives from the synthesized area.
From then on an RTL change needs a reason from a report, a review or a failing test, and the frozen netlist stays buildable for the short outline.

Release 1.1 moves the freeze to the commit that brings the change of the interrupt crossing, for the reason that two events of one rx cause within one apb_pclk sample cancelled (the bench test ``irq_events``, failing on release 1.0).
Release 1.6's RTL, release 1.4's with the crossing gaps of Clocks, resets and modes, is in ``rtl/``. ``tb/`` and ``design.json`` hold one bench and one list of bench runs for every release, and what differs between releases at the ports is a setting of the bench (``SIGB_SHARED_USERS`` and ``ID_VALUE``).
The earlier sources are made by reverse patches applied to copies, newest first: release 1.4's from ``rtl/`` and ``tb/`` by ``eco/release_1_4.patch``, A0's from release 1.4's by ``eco/release_a0.patch``, release 1.3's from A0's by ``eco/release_1_3.patch``, release 1.1's from 1.3's by ``eco/release_1_1.patch`` and release 1.0's from 1.1's by ``eco/release_1_0.patch``.
Each layout is synthesised, proved and checked from its own release's copy, and the released layouts keep their recorded final DEF digests. The copies of releases 1.1, 1.3 and 1.4 are also held to the digests of their RTL files.

Functional ECO
--------------

Release 1.1 reaches the full outline as a functional ECO on release 1.0's routed database, not as a new layout.

1. Release 1.1's RTL is synthesised by the same script as release 1.0.
2. The two synthesised netlists are compared input by input (every register's data input, every macro input, every output port) by a digest of the input's fan-in cone down to registers, ports and macros, which keep their names. A cell's digest counts its function, not its size or threshold flavour, takes buffers as wires, and sorts the inputs of symmetric pins.
3. The registers whose next state the change alters are named (``eco/registers.txt``): the three toggles and the two bits of ``apb_prdata`` that carry the ID version. Their new cones, and those of the nine new flip-flops (three pending flags and three two-flop synchronisers), are copied into the database, reusing every part of a cone that release 1.0 already holds with the same digest. Other inputs that differ in structure only (synthesis restructured 5,517 of them) keep release 1.0's logic, and the equivalence proof against the resynthesised RTL settles them.
4. Cells that drive nothing once the changed registers take their new inputs are swept.
5. Each new cell starts at the mean of the placed cells it connects to and is legalized with every released cell locked. An input that reaches a signal which the layout has buffered into a tree moves to the copy, through buffers or inverter pairs, whose driver is nearest, so that no tree root takes new load.
6. A new flip-flop joins the leaf net of the nearest released flip-flop that its clock reaches through buffers alone, and the scan chain after the nearest flop of its clock, never at a chain's end.
7. Hold is repaired by buffers in front of the endpoints left short at the fast corner, with the released cells locked and their nets keeping release 1.0's extracted parasitics, and the SRAM hold checks taken 5 ps above the constraints', the difference between the router's extraction and sign-off's seen in release 1.0.
8. Only the nets whose pins changed lose their wires and are routed again; the fill then gives way and is placed again.

The same patch applied to release 1.0's synthesised netlist gives the netlist from which the short outline of release 1.1 is laid out, with the same cell and net names.
Sign-off proves the ECO by equivalence against the resynthesised RTL and by ``[frozen]`` against release 1.0's final DEF, keeping placement, pins, outline and clock tree.

The router moved more than the patch: release 1.1's 317 patched nets took 4,891 nets through the router again, because it reroutes neighbours to make room.
At the next ECO the patch's nets will be routed with the released wires held, by making every other net special in a session of its own and splicing the new wiring back, since the router ignores a wire's FIXED status and dont_touch.

Short outline
-------------

The short outline is laid out from the frozen netlist with the full outline's settings and the south trim.
In release 1.1 the frozen netlist is release 1.0's synthesized netlist with the ECO's patch applied, the same logic under the same names as the full outline's release 1.1 layout.
Macros and the north, west and east pins keep their offsets from the north-west corner, and the south pins keep their order on the new south edge.
Only sizing, buffering and the clock tree may differ from the full outline.

Sign-off compares the short outline with the full outline's final layout (``[frozen]``, keeping ``logic`` and ``pin_order``).
That layout is the reference because the logic is then compared against a netlist with the same scan flip-flops and chains, and because the pin order can only be compared with a layout.
The synthesized netlist has neither.

The frozen-logic check counts a scan flip-flop whose scan input comes from another flip-flop as changed logic.
With its chains stitched on its own placement, the short outline showed 13,174 such registers (run short-frozen-1).
The short outline therefore keeps the full outline's chains, with the same flip-flops in the same order, so one set of test patterns serves both outlines.
The scan reordering that the specification allows is not used.

The router's repair also rebuilds cones of logic unless told otherwise, and the two outlines' repairs rebuilt different cones, which left 655 registers with changed logic (run short-frozen-3).
Repair in both outlines therefore sizes and buffers only, and both keep the frozen netlist's logic gate for gate.

Release 1.0 placed the short outline afresh and stitched the full outline's chains onto it, which took its 13,476 scan-input nets to 248.8 mm of wire against 123.8 mm in the full outline.
Release 1.1 places it from the full outline's final placement instead.
Each cell takes its place from the full outline's final DEF, mapped piece by piece between the macro edges of the two floorplans: above the south macro row this is a shift of 11.34 um, 42 rows, so every cell keeps its row orientation, and only the south band is scaled.
Cells that the full layout lacks go to the middle of their placed neighbours, and the full layout's clock-tree, repair and hold buffers are not taken over.
Where a flop's output also carries a scan input and its net spans more than 40 um, the other loads get a buffer at the flop, as the full outline's timing-driven placement had given them.
The repair and the tree then follow as in the full outline.
The short outline's scan-input wire may exceed the full outline's by at most 10% and its total wire by at most 5%, which the project's wire check holds from the two final DEFs.

Each SRAM clock leaf of the short outline aims its late arrival at the fast corner at the mean early arrival, at the fast corner, of the registers that write it, since a hold check launches on the early arrival and captures on the late one; the full outline aims at the mean of all registers at the slow corner.
Its route stage repairs hold with the SRAM hold checks 8 ps above the constraints', as the ECO does.


Speed grade
-----------

Release 1.2 adds ``tone_extractor_fast``, a layout of release 1.1's RTL with ``rx_clk`` at 0.78125 ns (1.28 GHz, 16 times the 80 Msps sample rate), in the full outline's die and with its pins, so that the chip can take either grade in the same slot.
The RTL, the bench, its cases and its runs are release 1.1's, and every other target is the full outline's.
The bounds in cycles stay as they are: a symbol every 512 cycles and 11 cycles of latency, which at 1.28 GHz is 8.6 ns.
The port budgets keep their values in picoseconds, so an input from the FFT has 421 ps of the period left after its 360 ps, and a lane output 381 ps before its 400 ps.

The period is one setting, ``rx_clk_period_ps`` in the layout's settings, which the constraints read as ``RX_CLK_PERIOD_PS`` and from which they derive the clock, the crossing bounds and the reset bound.
Synthesis, placement, the tree and every repair run at that period.

Before the first layout we read release 1.1's full outline at the new period (``runs/fast_paths_1.rst``).
No setup path at SS had less than 112 ps of slack at 0.8928 ns, the 111.6 ps that the period loses, so every class of paths kept at least +37.5 ps on the released placement and tree.
The nearest classes were the allocation decoder's sequential build, the SIG-B inputs and the pilot outputs, all beside their pins already.
No class therefore called for a macro move or a register placement of its own, and the speed grade keeps the full outline's floorplan, pin placement, power grid and clock tree structure.

.. list-table:: What each class of paths needed at 0.78125 ns
   :header-rows: 1

   * - class
     - worst slack at SS on release 1.1 (ps)
     - what the speed grade does
   * - allocation decoder build
     - +37.5
     - synthesis and repair at the new period
   * - SIG-B and FFT inputs
     - +46.5
     - none beyond the port buffers of the full outline
   * - pilot and lane outputs
     - +62.9
     - none beyond the port buffers of the full outline
   * - symbol buffer reads, crossbar, scaler
     - +79.9 or more
     - none

The first layout at the new period met setup with the full outline's settings alone.
Hold at FF is the figure that the period does not help, so the speed grade takes two settings of the short outline: each SRAM clock leaf aims at its writers' arrival at FF, and the route stage repairs SRAM hold 8 ps above the constraints.
Its scan enable and test-mode nets, which the functional constraints hold constant, are repaired for slew on the routed wires in the ECO stage, as in the short outline.
SLVT stays on the cells that repair picked for failing paths (292 cells, 0.48%), and no setting forces it.

.. list-table:: The speed grade at sign-off (run rel12-2)
   :header-rows: 1

   * - figure
     - ``tone_extractor_fast``
     - full outline at 0.8928 ns
   * - setup at SS / TT / FF (ps)
     - +61.5 / +128.1 / +160.7
     - +149.1 / +226.8 / +262.8
   * - hold at SS / TT / FF (ps)
     - +21.9 / +15.0 / +7.7
     - +10.1 / +15.1 / +5.8
   * - power at the workload (mW)
     - 109.1
     - 100.0
   * - static drop at SS
     - 2.62%
     - 2.22%


Power recovery
--------------

Release 1.3 adds ``tone_extractor_lp``, the full outline at 1.12 GHz in its die and with its pins, with the power at the workload (the seed-1 ``workload`` run, whole, at SS) brought from release 1.1's 100.0 mW to at most 90.0 mW.
Its standard cells, sign-off's power less the macro power, must draw at most 85% of release 1.1's, so that the saving does not rest on the SRAM view alone.
The function at the ports, the latency of 10 cycles and the symbol of 512 cycles are release 1.1's, and one bench serves both releases.

Release 1.1 drew 100.0 mW, of which 65.9 mW in the macros (33.2 mW of the specification's fixed macro power and 32.7 mW of the kit's SRAM view) and 34.1 mW in the standard cells (``runs/power_1.rst``).
Leakage was 2.1 mW, so the power is switching: the SRAM view charges every clock edge of a macro whether it is accessed or not, each flop draws about 1.2 uW from its clock pin alone, and the steering write bus reloaded the input beat every cycle whether a bank was written or not.
The measured classes decided the changes, all of which went into the first layout:

.. list-table::
   :header-rows: 1

   * - gate
     - what it clocks
     - open when
   * - one per SRAM, in the wrapper
     - the macro's clock pin
     - the macro's chip enable is high
   * - one per allocation set
     - that set's RU table, segment lists, lane figures and map word 0
     - the build writes that set
   * - one for the commit copy
     - the rx copy of the user list, gains, count and build flag
     - the copy is taken or cleared
   * - one per bank in ``steering``
     - that bank's write row and data
     - the next cycle writes that bank in either buffer
   * - one for the collision queue
     - the queued tone, its bank, row and buffer
     - two tones of a beat meet in one bank
   * - one per bank in each buffer, in place of one per buffer
     - that bank's output register
     - a lane read that bank in the cycle before
   * - one for the pilot output
     - the pilot tag and data outputs
     - a pilot arrives

Each gate is also open while the rx domain is in reset and in scan shift through its test enable, as the earlier gates are, and each enable comes from registers within one or two gates, so it meets the gate's setup at SS like any register input.
The scaler and crossbar registers stay behind the lane gates, which the lanes keep open about half of the time.
The FFT input and classifier registers carry a valid beat in 93% of cycles, so a gate would stop them in 7% only, and the allocation build's registers draw under 0.8 mW, so they were left as they were.
No output is forced to a value while it is idle: the lane and pilot outputs hold while their valid is 0, as the interface gives.

The layout keeps the full outline's floorplan, pins, power grid and tree structure, and the speed grade's two hold settings (SRAM clock leaves aimed at their writers at FF, SRAM hold repaired 8 ps above the constraints).
The clock-tree stage keeps each SRAM's gate in its clock path (Clock tree).
No class of the power report called for a macro move, and the wide nets that the gates quieted stay where the full outline's placement put them.

Power is judged on the routed layout, with the workload's activity, against release 1.1's routed layout read the same way by sign-off.
The table gives the change of each class, from sign-off's ``power/instances.tsv`` of both runs by ``scripts/power_classes.py``.

.. list-table:: Power at the workload, SS (mW), release 1.1 against release 1.3 (run lp-2)
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.3
     - change
   * - SRAM view, eight banks and two maps (SRAM clock gates)
     - 32.74
     - 12.69
     - -20.05
   * - allocation table and commit copy registers (their gates)
     - 4.70
     - 0.18
     - -4.52
   * - clock tree buffers (fewer leaves clocked every cycle)
     - 4.81
     - 2.63
     - -2.18
   * - steering write-port registers, write bus buffers, logic and hold buffers (port and queue gates)
     - 7.10
     - 3.79
     - -3.31
   * - bank output registers (a gate per bank)
     - 1.48
     - 1.03
     - -0.45
   * - pilot output registers (pilot gate)
     - 0.31
     - 0.05
     - -0.26
   * - everything else, the 30 clock gates included
     - 15.67
     - 14.94
     - -0.73
   * - fixed macro power
     - 33.20
     - 33.20
     - 0
   * - total
     - 100.02
     - 68.52
     - -31.50

The standard cells fell from 34.08 mW to 22.63 mW, 66.4% of release 1.1's.
The SRAM view's clock energy gave 20.05 mW, 63.6% of the saving, and that figure rests on the kit's view, which charges an idle clock edge as much as an access.

Clock-gate bounds
-----------------

Release 1.3 clocks the ten SRAM macros and the registers that change seldom through 30 clock gates, each the kit's ICGx1 inside the wrapper ``clock_gate``.
A gate's enabled share is the number of rising ``rx_clk`` edges it passes over the number it receives.
The gate check runs the bench's power workload (``+test=workload +seed=1`` at 0.8928 ns, the whole run) on the RTL and on the layout's netlist with a counting model of the gate, and holds every gate's share to the bound of its row below.
A row with ``[*]`` covers every index of its group.

We set each bound from the RTL's shares in run gates-1: the highest share of the group, rounded up to the next multiple of 5% and raised by 5 points.
A gate held open passes every edge and fails far above its bound.
On the netlist, the check also traces the clock pin of every SRAM macro back through buffers and inverters, and it must reach the gate of the macro's own wrapper.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - share on the RTL, run gates-1
     - bound
   * - ``g_map[*].u_map.u_gate``
     - tone map macro of set s (fakeram7_256x32)
     - 27.15%
     - 35%
   * - ``g_buffer[*].u_buffer.g_bank[*].u_bank.u_gate``
     - bank macro k of buffer b (fakeram7_256x256)
     - 39.57 to 39.70%
     - 45%
   * - ``g_buffer[*].u_buffer.g_bank[*].u_gate``
     - output register of bank k of buffer b
     - 19.97 to 20.04%
     - 30%
   * - ``g_lane[*].u_scaler.u_gate``
     - crossbar, shift and output registers of lane l
     - 52.41 to 53.76%
     - 60%
   * - ``u_decoder.u_tables.g_set[*].u_gate``
     - allocation tables of set s
     - 0.90%
     - 10%
   * - ``u_decoder.u_commit.u_gate``
     - commit copy of the allocation
     - 0.40%
     - 10%
   * - ``u_steering.g_bank[*].u_gate``
     - row and data register of the write port of bank k
     - 39.57 to 39.70%
     - 45%
   * - ``u_steering.u_queue_gate``
     - collision queue entry
     - 0.46%
     - 10%
   * - ``u_pilot.u_gate``
     - pilot output register
     - 9.68%
     - 15%

Metal-only fix
--------------

Release 1.4 fixes the SIG-B decode (see Allocation decoder) as a chip team fixes a defect found after the base layers are made: by changing only metal and via layers of a layout that carries spare cells.
Two layouts are added in the full outline's die and pins at 1.12 GHz, under the low-power layout's targets: the base ``tone_extractor_a0`` (A0) and its metal revision ``tone_extractor_a1`` (A1).

A0 is release 1.3's function laid out again in the low-power layout's floorplan and flow, with two additions made for any later metal change, not for this one.

* The ID register's version field (bits 11:8) comes from ``id_version``, one tie cell for each bit, which the floorplan keeps from the repairs. A later version is one connection per bit that changes.
* 28 spare clusters of 18 cells each (504 cells, 1.0% of the 48,800 synthesised instances): two inverters, a buffer, NAND2, NOR2, AND2, OR2, NAND3, NOR3, XOR2, XNOR2, AOI21, OAI21, AOI22, OAI22 and one flip-flop, all of the cells synthesis may use, and the cluster's own tie-high and tie-low. Inputs of NOR, OR, OAI and XNOR gates go to the tie-high and the rest to the tie-low, every input tied and no output connected.

The clusters are placed and fixed in the floorplan, before global placement, at centres that ``scripts/spare_plan.py`` sets from the registers of the low-power layout's placement in the same floorplan (``flow/tone_extractor_a0_spares.tcl``).
A weighted k-means puts the centres where the control registers are (allocation build, tables and commit, the decoder, the APB registers, buffer control, the classifier and the pilot path), with a datapath register counting a fifth of a control register, because no spare cluster can repair a wide bus.
Spare cells are named ``spare_NN_*``. The scan swap and stitching skip the prefix, the cells and their tie nets are dont_touch, and the flow's timing check leaves out the spare flip-flops' pins, whose clock is tied.
Sign-off accepts the tied spares as they are: its structure, equivalence, rtl, crossings and clocks checks pass on A0 with no entry for them (run signoff-a0-1).
The spare report (``make DESIGN=tone_extractor_a0 check-spares``) lists the spares by cell and cluster from the final DEF and holds every control register to at most 40 um from the centre of its nearest cluster.
A0 has its own layout settings: the ECO stage's DRC marker points are A0's own, and no slew repair runs on the extracted wires.

A1 starts from A0's routed database and changes only connections:

1. Both netlists, A0's final netlist and the synthesis of release 1.4's RTL, are simulated with the same random values on every register, port and macro output, the SIG-B code bytes drawn mostly from the codes of 242, 484 and 996-tone RUs and the build state mostly in SIGB. A register whose data input differs is changed.
2. The patch is found at internal points (``flow/eco_points.py``). A net of A0 is a rectification point if every load of it may take a new function that gives each register it reaches the new value; where the net decides a register, the register fixes the value, and elsewhere the function is free. The function is a constant (a spare tie), an existing net, a gate of two existing nets, or a small cone copied from the new netlist down to nets that A0 already has. Each round takes the point that mends the most wrong values for the fewest gates, and pairs of constant points where two terms flag the same value. A function must be decided on at least 32 patterns for each value before a gate or net is fitted to it.
3. Synthesis maps the new logic onto the spare functions alone, and each gate takes the free spare of its kind nearest its connections. Replaced logic stays, its output disconnected. A kept version tie whose bit changes moves its load to the nearest spare tie of the other polarity.
4. The patched netlist, simulated afresh, must equal the new netlist at every register input and output, and is then proved equal, register by register, to release 1.4's synthesis, which is proved equal to the RTL (``make DESIGN=tone_extractor_a1 build/tone_extractor_a1/patched.proof``).
5. The connection changes are made on A0's routed database (``flow/metal_edit.tcl``). A scratch session turns every other routed net into fixed special wiring, shape for shape, and routes only the nets whose pins changed (``flow/metal_route.tcl``). Their wiring is spliced into the patched DEF, and no cell is moved, resized or added.

The method was tried first on A0 with a change of no function, three spare inputs moved from one tie to the other, and sign-off's frozen check counted 6 nets rerouted for the 6 nets that changed, with the base layers kept.
A1's goal on ``nets_rerouted`` is therefore the patch's own count of changed nets, and its goals on added, removed and moved cells are 0.
A1 falls back to an all-layer change of A0, recorded and not forced, if the patch can't be mapped onto spares, a patched path misses setup at SS or hold at FF, a pin access on a spare leaves a DRC marker that another access or spare can't clear, or a patched net breaks a slew or capacitance limit.
The mask change list compares A0's and A1's GDS layer by layer (``scripts/mask_list.py``) and fails if a layer other than metal and via differs.


Compact outline
---------------

Release 1.5 adds ``tone_extractor_compact``, release 1.4's RTL (``ID`` version 3, with the low-power layout's clock gates) laid out at 1.12 GHz in a square die of at most 60,000 um2, a quarter less than the full outline's 78,849 um2.
Every other target of the low-power layout stays.
From release 1.6 the compact outline carries release 1.6's RTL in the same floorplan.
The core is 239.76 um on the 2.16 um step with a 2.16 um margin, so the die is 244.08 um on a side (59,575 um2).
At 9,680 um2 of cells after layout (the low-power layout, run rel14-1), a spare allowance and 23,046 um2 of macros, the utilization is about 57%, which the floorplan and utilization checks take from the layout's settings with a tolerance of 3 points.

We keep the data flow's order of the full outline: input registers, classifier, steering and the map macros in the west band, two rows of four banks with a channel per bank pair, the spine east to the crossbar, scalers and output registers in the east band.
The two macro rows take 168 um of the height, so the square's side is set by the 71.76 um left for the north band, the spine and the south band.
The width has room to spare, and it goes to the west and east bands.

Each width comes from two counts taken on the low-power layout's final DEF (``scripts/floorplan_counts.py``, run counts-15-1): the nets that cross a line through the region, and the placed cell area in it.
Horizontal nets in a band or the spine use M2, M4 and M6 at 25.9, 20.8 and 13.7 tracks per um (M6 less its straps' 12.4%).
We count half of M2 as free for through routes, since the cells use the rest, and plan 75% of the tracks, the share that the route stage's global route leaves, which gives 35.6 nets per um.
Over a macro only M6 is left, at 10.3 nets per um.
Cells are planned at a density of 0.6.

.. list-table::
   :header-rows: 1

   * - region
     - count in the low-power layout
     - need
     - compact
   * - south band
     - 98 nets cross into it, 9 um2 of cells
     - the 37 south pins and the clock entry, 2.8 um of tracks and a macro halo
     - 6.48 um
   * - north band
     - 624 horizontal nets at channel 0, 1,255 um2 of cells
     - 17.5 um of tracks, 8.7 um of cells over the core width
     - 16.2 um
   * - spine
     - 1,472 horizontal nets at the pair gap, 4,144 um2 of cells
     - 41.3 um of tracks, 41.2 um of cells over its 167.6 um length
     - 49.08 um, the rest of the height
   * - channel
     - up to 412 um2 of cells over 84 um, pins of two banks on M4
     - 8.2 um of cells and two macro halos
     - 14.04 um
   * - pair gap
     - no macro pins, 286 um2 of cells, vertical nets free to use M5 and M7 over the macros
     - two halos and one site row of cells
     - 6.48 um
   * - west and east bands
     - 1,586 um2 of cells in the east band, the maps and 878 um2 in the west band, 1,373 east pins
     - 11 um in the east band, 12.7 um for the maps and halos
     - 36.1 um each, the rest of the width

The south band is where the compact gains most: the released layouts route no write bus there (98 nets cross its edge against 2,779 at the spine's), so the write buses enter the channels from the spine side, and the band keeps only the south pins.
No bus is planned over a macro row.
The spine's 1,472 nets need 41.3 um at the planned track use, within its 49.08 um, and M6 over the rows, 863 tracks each, stays for the nets between the channels and the east band that already ran there in the low-power layout (607 at the pair gap).
The scripts set the counts as the floorplan's settings (``flow/tone_extractor_compact.tcl``), and the trials of ``runs/compact_1.rst`` check them against the global route of a placement without spares.
Those trials never exceeded a gcell edge's tracks, but each left 100 to 400 edges one or two tracks over the planned 75%, mostly in the spine between the two channels, where the steering sits and both wide buses pass.

Pins keep their edges and their order along each edge from the full outline, spread again over the middle 85% of each compact edge (the scan pins too), and the pin check compares the order with the full outline's.
The bump sites stay on the 50 um grid of each rail with VSS 25 um off VDD, but the grid's phase is the compact's own: one VDD site stands at (9.54, 9.54) um, which gives each rail 5 x 5 sites whose 16 um bumps lie inside the die (centres at least 8 um in).
A grid centred on the die would leave VSS 4 x 4 sites.
The clock enters at the middle of the south edge.
Spare clusters hold A0's 18 cells each, at centres from the registers of the compact's own trial placement (F1).
The weighted means that placed A0's 28 clusters left lone control registers far from every centre, and in the first compact layout a buffer-control capture register in channel 0 lay 45.2 um from its nearest cluster, over the report's 40 um.
``scripts/spare_plan.py`` therefore takes 24 clusters by the means and adds one at the farthest control register until every control register of the trial placement lies within 25 um of a centre, which gave 33 clusters (594 cells, 1.2% of the 48,798 synthesised instances).
Release 1.6's netlist, placed with the same clusters, leaves one pilot-path register (``u_pilot.pilot_data[6]``) 44.5 um from its nearest cluster, over the report's 40 um, and every other control register within 34.0 um.
