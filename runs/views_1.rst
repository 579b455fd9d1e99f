Hand-off views and their check
==============================

``make views`` and ``make short-views`` write each outline's views into ``build/<outline>/views/``, and ``scripts/check_views.py`` (``make check-views``, part of ``make checks``) holds every view to what it claims.
Its report is ``check.txt`` in the same folder.

What is compared
----------------

.. list-table::
   :header-rows: 1

   * - view
     - compared with
     - tolerance
   * - GDS
     - same bytes as the final GDS, one top cell, outline equal to the DEF's die, the ten SRAMs as empty cells and no other empty cell
     - none
   * - netlist, LVS netlist
     - ports and directions against the DEF's pins, instance counts by master against the DEF (fillers left out of the LVS netlist), VDD and VSS on every instance
     - none
   * - SPEF of SS, TT and FF
     - one model in the kit's rules, the three files identical, every driver with a load annotated
     - none
   * - SDC of func and shift
     - no ``source`` line or sign-off procedure left, every kind of constraint of the sources kept, read back into a fresh session on the final netlist without a warning
     - none
   * - LEF
     - macro size and all 1,748 pins (direction, use, layer, rectangle) against the DEF's die and pins, supply pins and obstructions present
     - the database unit
   * - Liberty of SS, TT and FF
     - every setup and hold arc (573) and every clock-to-output arc (1,133, late and early) on the signal ports against a timing session of the final layout at the same corner; early clock-to-output rising from FF to TT to SS
     - 2 ps
   * - Liberty against sign-off
     - port slacks of a session with the views' SPEF, and of one with sign-off's own SPEF, against sign-off's per-port slack at the same corner (``timing/func/<corner>/sta.tsv``, read with sign-off's ``effective.sdc``)
     - 2% of the port's clock period

``apb_presetn`` has no input delay, only a ``set_max_delay``, so it has no port budget to compare and the report names it as not compared.
The check was seen to fail on a bad input during its development: a LEF with the ``irq`` pin moved by 0.1 um and a TT Liberty with one setup value of ``fft_valid`` changed gave::

    FAIL every pin has the DEF's layers and rectangles, from the die's origin; 1 differ: irq
    FAIL setup constraint: 573 arcs within 2 ps of the session, worst fft_valid +27.25 ps (view 20.00, session -7.25)

First clean run
---------------

In the clean ``make signoff`` of commit ``a5dbea1`` both outlines passed sign-off, but the views check failed once on each outline:

.. list-table::
   :header-rows: 1

   * - outline
     - failed item
     - cause
   * - full
     - ``SS with sign-off's SPEF: ... worst apb_psel -10.21 ps`` against a fixed 10 ps
     - the check's own session and sign-off's timer place the APB port budgets' reference arrival apart by up to 10.2 ps, on ports with over 4 ns of slack
   * - short
     - ``SS input slack with the views' SPEF: 530 of 531 ports ..., worst fft_data[80] -19.38 ps against 17.9 ps``
     - the views carried the layout tool's extraction, with 8% more wire capacitance than the extraction that sign-off times with

The views' SPEF is now extracted from the final DEF by the open OpenROAD, as sign-off extracts the layout, and both slack comparisons allow 2% of the port's clock period, the figure that sign-off's own record takes as the same slack.
On the short outline's layout of that run, the check then passed with 83 of 83 items (``make short-views short-check-views`` on commit ``e6d9897``'s scripts)::

    PASS SS input slack with the views' SPEF: 531 of 531 ports within 2% of their clock's period of sign-off, worst apb_psel -8.84 ps against 200.0 ps (views 4351.15, sign-off 4359.99)
    PASS SS output slack with the views' SPEF: 1133 of 1133 ports within 2% of their clock's period of sign-off, worst apb_pready +3.16 ps against 200.0 ps (views 4631.30, sign-off 4628.14)
    PASS views of tone_extractor_short: 83 passed, 0 failed

The session on sign-off's own SPEF put 1,662 of 1,664 ports within 0.5 ps of sign-off at SS, and the views' SPEF gave the same worst ports.
The clean run that the README names checks the views of both outlines again.

What the views leave to the integrator
--------------------------------------

* The SRAMs are black boxes in the GDS, since the kit ships no layout for them.
* The SPEF files of the three corners carry the same values, because the kit's extraction rules hold one RC model.
* The timing views leave out the input driving cell and the clock uncertainty, and their clock-to-output arcs are nominal.
* Every arc whose path passes an SRAM rests on the SRAM's typical-only view under the 10% derate, so it is an estimate.
