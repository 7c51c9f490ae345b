handoff-route-07: hand-off views of route-07
=============================================

``make handoff HANDOFF_FROM=<route-07 build>/flow/eco`` wrote the hand-off
views of route-07's ECO output into ``build/handoff/``, reading the signed-off
database, its SPEF, GDS and netlist in place. One session ran at a time, with
at most four threads. doc/integration.rst describes the views for the top
level.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Abstract (``write_abstract_lef``, supply pins checked)
     - 13
   * - Model, SS
     - 151
   * - Model, FF
     - 136
   * - Model, TT
     - 154
   * - Stand-alone SDC, func at SS and FF, shift at SS and FF
     - 77, 71, 68, 62
   * - Lane table, SS and FF
     - 124
   * - GDS, netlist, SPEF, scan chains and pin map
     - copies, under 5
   * - ``make handoff`` in all, from an empty folder
     - 857

The lane table is the same, line for line, as runs/lane-table-route-07.rst.

Timing models
-------------

The first models came straight from OpenROAD's ``write_timing_model``, with
the extracted parasitics read back from the SPEF and the port drivers left
out, as in the flow's own views. Compared with the block's own paths at the
same corner, by the setup, hold and clock-to-output figures that a top-level
timing run would take from them, every probed arc was off, and all but the
``cfg_clk`` output delays were optimistic (``check_models.tcl`` on
``work/vychegda_str_slow_tool.lib``)::

   check_models: port            clock     arc            data     model     block    diff
   check_models: fe_lane0_i[0]   fe_clk0   setup_rising   rise     24.64     26.77   -2.13 FAIL
   check_models: cr_phase[0]     core_clk  setup_rising   fall    -86.31    -67.44  -18.87 FAIL
   check_models: cr_phase[0]     core_clk  hold_rising    fall    125.61    144.99  -19.38 FAIL
   check_models: cr_pls_code[5]  core_clk  rising_edge    fall    505.59    516.47  -10.88 FAIL
   check_models: reg_req         cfg_clk   setup_rising   rise    166.80    178.47  -11.67 FAIL
   check_models: reg_ack         cfg_clk   rising_edge    rise    243.17    239.11    4.06 FAIL
   check_models: FAIL 36 of the arcs of vychegda_str_slow outside 1.0 ps

A lower setup and a lower hold figure at once narrow the window that the
block asks for at its pins, on both sides. A top-level run with the tool's
model in a one-instance wrapper read the setup arc of ``cr_phase[0]`` as the
Liberty gives it (required time 888.9 + 86.31 ps), so the error is in the
arcs and not in how they are read. The cause inside the tool was not found.
The figures for the block were checked against its own timing report of
``cr_phase[0]`` (latest port arrival 956.34 ps without the uncertainty, so
a setup figure of -67.44 ps).

``flow/handoff.tcl`` therefore keeps the tool's model as a frame and sets
each setup and hold arc to the block's figure and shifts each output table to
the block's delay at 10 fF. The largest changes per clock at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, data pins (ps)
     - Hold, data pins (ps)
     - Hold, scan input (ps)
     - Clock to output (ps)
   * - ``core_clk``
     - +18.9
     - +19.4
     - +22.6
     - +10.9
   * - ``cfg_clk``
     - +11.7
     - +8.8
     - +11.3
     - -5.8
   * - ``fe_clk0`` .. ``fe_clk3``
     - at most +2.7
     - at most +2.8
     - at most +11.7
     -

A positive change means that the tool's arc was optimistic. The clock-to-output
arcs of ``cfg_clk`` were 3 to 6 ps pessimistic.

The setup arcs of the resets and the scan inputs end under ``set_max_delay``
bounds, and the scan outputs are cut in ``func``, so these 32 ports have no
clocked check to take a figure from and keep the tool's arcs.

The flow's own views (``6_final_slow.lib`` and ``6_final_fast.lib``, written by
``flow/finish.tcl`` with ``VIEW_CORNER``) extract the parasitics but do not
read them back, so they are timed without wires. A model written in a session
without the SPEF gave the same arcs, to the last digit, as route-07's
``6_final_slow.lib``. Against the block, that view is far off::

   check_models: cr_phase[0]     core_clk  setup_rising   rise    -23.72    -78.60   54.87 FAIL
   check_models: cr_phase[0]     core_clk  hold_rising    fall     48.48    144.99  -96.51 FAIL
   check_models: cr_pls_code[5]  core_clk  rising_edge    rise    340.37    516.77 -176.40 FAIL

These views are not handed off. ``flow/finish.tcl`` is left as it is while a
layout run reads it; it needs a ``read_spef`` of the SPEF it writes before
``write_timing_model``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - ``make check-models``
     - 36 arcs at each of SS, FF and TT within 1 ps of the block (all within
       0.01 ps)
     - 231
   * - ``make check-models-fails``
     - a copy of the SS model with the ``cr_phase[0]`` setup arc 5 ps later
       is rejected, naming that arc (5.00 ps against 1 ps)
     - 79
   * - ``make check-sdc``
     - every port group in both modes at SS and FF within 0.1 ps of the
       block's own constraints (0.05 ps at most, the rounding of the
       arrivals)
     - 507
   * - ``make check-sdc-fails``
     - a copy of the func file at SS with the ``cr_phase`` input delay 5 ps
       later is rejected, naming the east inputs (70.19 ps of setup slack
       against 75.20 ps)
     - 51

``check-models`` takes its block figures with the same procedure that sets the
arcs (``scripts/block_timing.tcl``), so on these models it guards the files
and corners that reach the top level rather than the procedure itself. The
procedure was checked against the block's timing report and the wrapper run
above, for ``cr_phase[0]`` only.

Not run: the abstract in a top-level floorplan and router, a top-level
timing run with the final models, and the reset and scan arcs that keep the
tool's values.
