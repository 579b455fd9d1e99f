Where release 1.1's power goes
==============================

Before changing anything for release 1.3 we read release 1.1's full outline at the workload, from sign-off's power check of run rel12-2 (``signoff-eco-4``: the seed-1 ``workload`` run at 0.8928 ns, the whole run, mode func, corner SS) and from its ``power/instances.tsv``.
``scripts/power_classes.py`` sums that table by kind and by unit.
A buffer goes to the unit of the net it carries, traced back past buffers to the first driver, and a logic cell to the unit of the first register or macro it feeds.
The command was::

    python3 scripts/power_classes.py --run build/signoff/tone_extractor_eco --netlist build/tone_extractor_eco/final.v

Sign-off's groups
-----------------

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - total (``power_mw``)
     - 100.02
   * - macros (``macro_power_mw``), of which 33.2 mW is the specification's fixed macro power
     - 65.94
   * - standard cells (total less macros)
     - 34.08
   * - clock (tree buffers and gates)
     - 4.82
   * - sequential
     - 15.79
   * - combinational
     - 13.48
   * - internal / switching / leakage
     - 49.39 / 15.36 / 2.07

Leakage is 2% of the total, so a threshold-voltage swap has nothing to win; the power is clock and data switching.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - mW
     - share of 100.02 mW
   * - SRAM view: eight banks (clock edge energy on every cycle, 3.03 mW a macro)
     - 26.41
     - 26.4%
   * - SRAM view: two tone maps
     - 6.33
     - 6.3%
   * - clock tree buffers
     - 4.81
     - 4.8%
   * - allocation tables, registers (3,168 flops, clocked every cycle, written about 1% of cycles)
     - 3.76
     - 3.8%
   * - steering write ports, registers (1,056 flops loaded every cycle)
     - 2.79
     - 2.8%
   * - steering write bus, repair buffers (the write data to both buffers)
     - 2.14
     - 2.1%
   * - scaler registers
     - 1.85
     - 1.8%
   * - steering logic
     - 1.56
     - 1.6%
   * - bank output registers (gated per buffer)
     - 1.48
     - 1.5%
   * - crossbar logic
     - 1.40
     - 1.4%
   * - classifier registers / its fan-out buffers to steering and pilots
     - 1.24 / 1.26
     - 2.5%
   * - input port buffers (the 512-bit FFT bus)
     - 1.21
     - 1.2%
   * - FFT input registers
     - 1.05
     - 1.0%
   * - commit copy registers (796 flops, loaded once per commit)
     - 0.94
     - 0.9%
   * - crossbar registers and fan-out buffers
     - 0.86 / 0.71
     - 1.6%
   * - allocation build registers
     - 0.76
     - 0.8%
   * - hold buffers, mostly on the steering write bus into the SRAMs
     - 1.15
     - 1.2%
   * - pilot output registers (272 flops, a pilot in one beat in ten)
     - 0.31
     - 0.3%
   * - everything else
     - 0.99
     - 1.0%

Each flop draws about 1.17 uW at the workload from its clock pin alone, whether its data moves or not.
The SRAM activity showed each bank's chip enable high in 37% of cycles and each map's in 27%, while the kit's view charges 1.345 pJ for every clock edge with or without an access.
The symbol buffers' two gates were open 28.5% of cycles and the lanes' 45 to 56%.

The plan
--------

Every class above 0.3 mW that has idle cycles got a change, all in the first layout:

* The ten SRAM clocks each get a gate in the wrapper, enabled by the macro's chip enable (39.6% and 27.2% of cycles).
* Each allocation set's tables get one gate, open only in the cycles of the build's writes to that set, and the commit copy one gate, open when it is taken or cleared.
* Each bank's steering write port gets a gate, open only in the cycles that set that bank's write enable, which also holds the write bus still between writes; the collision queue entry gets one, open on a collision.
* Each bank's output register gets its own gate in place of one per buffer, so a bank that no lane read keeps its register and read bus still.
* The pilot output register gets a gate, open on a pilot.

Classes left alone: the scaler and crossbar registers are behind the lane gates already, which the lanes keep open about half of the time; the FFT input and classifier registers carry a valid beat in 93% of cycles, so a gate would stop them in 7% only; the allocation build's registers are under 0.8 mW. Every gate keeps the present gates' rules: open while its domain is in reset and in scan shift through its test enable.
The clock-tree stage keeps each SRAM gate in its clock path (specification, Clock tree).
