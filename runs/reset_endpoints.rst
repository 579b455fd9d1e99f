Reset synchroniser endpoints in the flow check
==============================================

The tone extractor has two reset pins, ``rx_rst_n`` and ``apb_presetn``, each sampled by the first stage of its own two-flop synchroniser.
In the functional constraints the pin is asynchronous, with no input delay, and its wire is bounded by a ``set_max_delay -ignore_clock_latency`` of one period of its clock and a ``set_false_path -hold``.

Cause
-----

``make ci-flow`` (run place-1) stopped in the flow check on two endpoints that the timer's ``check_setup`` listed as unconstrained::

    Warning: There are 2 unconstrained endpoints.
      u_apb_rst.stage1$_DFF_P_/D
      u_rx_rst.stage1$_DFF_P_/D

The same two pins are listed by plain OpenSTA on the synthesized netlist, so the placement, the scan flops and the router's timer are not the cause.
``check_setup`` counts a data pin as constrained only where a clocked arrival reaches it.
These two pins are reached from their reset pin alone, which has no clock, so the bound does not count there although it times the path::

    Startpoint: rx_rst_n (input port)
    Endpoint: u_rx_rst.stage1$_DFF_P_
    Path Group: path delay
                      892.8  892.8   max_delay
                             853.7   slack (MET)

We tried the bound without ``-ignore_clock_latency``, without the hold cut, with a min delay in place of the hold cut and with ``-to`` on the pin itself, and every form was still listed.
Only an input delay on the reset pin took the pins off the list, and that would state a clock relation that the asynchronous pin does not have.
Sign-off's ``constrained`` check passes the same pins because it counts every endpoint that a timed path reaches, path delays included.

Fix
---

The constraints stay as they are.
``flow/check.tcl`` now runs the unconstrained endpoint check on its own and passes a listed pin only where ``find_timing_paths`` finds a path under a ``set_max_delay`` that starts at one of the asynchronous ports of the flow settings.
Every other listed pin, and any other line of the report, still fails the check.

.. list-table::
   :header-rows: 1

   * - run
     - check.tcl
     - reset pins listed
     - result
   * - place-1 before the fix
     - whole report fails
     - 2
     - ``1 checks failed``
   * - place-1 after the fix
     - bounded pins pass
     - 2, both bounded
     - ``Checks passed: constraints, 10 macros, supplies``
   * - scratch copy without the ``rx_rst_n`` bound
     - bounded pins pass
     - 2, one bounded
     - ``unconstrained endpoint: u_rx_rst.stage1$_DFF_P_/D``

Sign-off's ``constrained`` check passed on the routed layout (run signoff-layout-1, 19 of 19 items).
