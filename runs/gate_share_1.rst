Clock-gate share check, first runs
==================================

Release 1.3 has 30 clock gates, each the kit's ICGx1 in the wrapper ``clock_gate``.
``make check-gates`` runs the bench's power workload (``+test=workload +seed=1 +period_ns=0.8928``, the whole run) on the RTL and on a netlist with ``tb/clock_gate_count.sv`` in place of the behavioural gate model.
That model latches ``ENA | SE`` while ``CLK`` is low, as the stand-in does, and counts the rising edges each instance receives and passes.
``scripts/gate_share.py`` then holds every gate's share to the bounds table of the specification (section Clock-gate bounds) and traces the ``clk`` pin of every SRAM macro in the netlist back through buffers and inverters to a gate.
The check fails if either bench run fails, and its output is in ``checks/gates.txt``.

The bench run script passes a run only if its last line is ``BENCH PASS``, and a ``final`` block prints after that line.
The counting model therefore appends its ``GATE`` lines to the file named by ``+gate_counts``, and the script reads the log and that file together.
We did not change the bench run script.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
   * - gates-1
     - RTL, seed-1 workload with the counting model
     - ``BENCH PASS``, 26,682 edges at every gate, the shares of the bounds table
   * - gates-2
     - ``make check-gates`` on the RTL and the synthesized netlist of ``tone_extractor_lp``
     - pass, 10 macros clocked by their own gates, 4.5 s
   * - gates-3
     - as gates-2 with a copy of ``rtl/`` whose 256 x 32 wrapper has its enable tied to ``1'b1``
     - fails on both ``g_map`` gates at 100.0%
   * - gates-4
     - trace on a copy of the synthesized netlist with the ``g_map[0]`` macro's ``clk`` on ``rx_clk``
     - fails on that macro
   * - gates-5
     - trace on a copy with the ``g_map[0]`` macro's ``clk`` on the ``g_map[1]`` gate
     - fails on that macro
   * - gates-6
     - ``make check-gates`` with the placed netlist
     - pass, 5.1 s
   * - gates-7
     - ``make check-gates`` with the routed final netlist
     - pass, every macro reached through its ``macro_clock_buffer_N``, 5.3 s
   * - gates-8
     - trace on a copy of the final netlist with ``macro_clock_buffer_8`` fed from the tree net of the ``g_map[0]`` gate's ``CLK``
     - fails on that macro

The commands of gates-7 and gates-3 were::

    make check-gates DESIGN=tone_extractor_lp CHECK_NETLIST=build/tone_extractor_lp/final.v

    cp -r rtl build/gates_open/rtl
    sed -i "s/(ce | rst)/(1'b1)/" build/gates_open/rtl/sram_256x32.sv
    sed 's|^rtl/|build/gates_open/rtl/|' rtl/files.f > build/gates_open/rtl/files.f
    make check-gates DESIGN=tone_extractor_lp GATES_RTL_LIST=build/gates_open/rtl/files.f \
        CHECK_DIR=build/gates_open/checks CHECK_STAGE=synth CHECK_NETLIST=build/tone_extractor_lp/synth/tone_extractor.v

In gates-3 both bench runs passed, since the gate held open changes no function, and the share check failed on the RTL run alone::

    g_map[0].u_map.u_gate                         100.0%    35%
    g_map[1].u_map.u_gate                         100.0%    35%
    FAIL gates_rtl: gate g_map[0].u_map.u_gate is enabled 100.0% of edges, over its bound of 35%
    FAIL gates_rtl: gate g_map[1].u_map.u_gate is enabled 100.0% of edges, over its bound of 35%
    make: *** [scripts/gates.mk:22: check-gates] Error 1

The netlist copies were made with sed and checked with ``python3 scripts/gate_share.py --netlist FILE``.
For gates-4 the edit was ``sed '/g_map\[0\]\.u_map\.u_macro/,/);/ s/\.clk(_015603_)/.clk(rx_clk)/'`` (``_015604_`` for gates-5), and for gates-8 ``sed '/macro_clock_buffer_8 /s/\.A(_015603_)/.A(clknet_5_0_0_rx_clk)/'``::

    g_map[0].u_map.u_macro: port rx_clk
    FAIL macro g_map[0].u_map.u_macro clk reaches port rx_clk, not gate g_map[0].u_map.u_gate.u_icg

    g_map[0].u_map.u_macro: gate g_map[1].u_map.u_gate.u_icg
    FAIL macro g_map[0].u_map.u_macro clk reaches gate g_map[1].u_map.u_gate.u_icg, not gate g_map[0].u_map.u_gate.u_icg

    g_map[0].u_map.u_macro: port rx_clk through macro_clock_buffer_8, clkbuf_5_0_0_rx_clk, clkbuf_4_0__f_rx_clk,
        clkbuf_3_0__f_rx_clk, clkbuf_2_0_0_rx_clk, clkbuf_1_0_0_rx_clk, clkbuf_0_rx_clk
    FAIL macro g_map[0].u_map.u_macro clk reaches port rx_clk, not gate g_map[0].u_map.u_gate.u_icg

RTL and netlist
---------------

The three netlists give the same counts, 26,688 edges at every gate, 6 more than the RTL, and every gate passes exactly one edge more.
The shares agree to 0.1 points, and we did not look further into the six edges.

.. list-table::
   :header-rows: 1

   * - group
     - share, RTL (gates-1)
     - share, final netlist (gates-7)
     - bound
   * - ``g_lane[*].u_scaler.u_gate``
     - 52.4 to 53.8%
     - 52.4 to 53.7%
     - 60%
   * - ``g_buffer[*].u_buffer.g_bank[*].u_bank.u_gate``
     - 39.6 to 39.7%
     - 39.6 to 39.7%
     - 45%
   * - ``g_map[*].u_map.u_gate``
     - 27.1%
     - 27.1%
     - 35%
   * - ``u_pilot.u_gate``
     - 9.7%
     - 9.7%
     - 15%

Counts file
-----------

The first form of the model appended to a counts file that did not exist when the run began.
On the placed and final netlists the simulator then printed a note about the file, and in two of nine runs the note came after ``BENCH PASS``, so the bench run script failed the run.
Every instance of the model now empties the file at time 0, so that the run makes it, and 15 runs after the change (five on each netlist) printed no note and passed.
Runs gates-2 to gates-8 were made with the changed model.

Not checked
-----------

* The check is not yet among the project checks that ``make checks`` runs.
* A gate that synthesis or the router mapped to another ICG cell or flavour would keep the kit's model and be missing from the counts, which fails the check. None of the netlists here had one.
