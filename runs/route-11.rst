route-11: release 1.1 built again, and its sign-off
===================================================

Route-10's sign-off run failed on size and record, and its figures were lost
with its build folder before they were read (``route-10.rst``). Route-11
builds the same RTL, flow and constraints again from empty build folders, as
two clean clones of d3a4b70 side by side: route-11 at six threads and
route-11-t8 at eight. Route-11-t8 is the layout of release 1.1.

Stages
------

Flow's own reports (SS setup, FF hold). Both synthesized to route-10's
netlist (sha256 18b900ab..., 113,610 cells) and placed it with the same
result (HPWL 510,451.6 um, -21.7 ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - route-11-t8
     - route-11
   * - Clock trees
     - -7.1 ps, -0.011 ns, hold +1.1 ps, 119,803 cells
     - the same
   * - Global routing
     - -15.1 ps, -0.645 ns, hold -13.5 ps, 120,427
     - -15.1 ps, -0.650 ns, -13.5 ps, 120,426
   * - Detailed routing
     - +5.9 ps, hold -14.5 ps, no router violation
     - +4.1 ps, -14.3 ps
   * - ECO round 1, routed
     - +3.1 ps, hold +2.0 ps, 120,653 cells (161 hold buffers)
     - +5.6 ps, +2.3 ps, 120,652
   * - ECO round 2, routed
     - +7.6 ps, hold +2.0 ps, 120,736 cells (50 hold buffers)
     - stopped by the machine's out-of-memory killer
   * - Time at eight and six threads
     - synthesis 237 s, floorplan 70 s, global placement 1,169 s, detailed
       placement 261 s, clock trees 640 s, global routing 986 s, detailed
       routing 1,430 s, final 119 + 68 s, ECO 177 + 1,599 s and 174 + 1,416 s
     - 232, 70, 1,214, 265, 660, 1,107, 1,821, 126 + 67, 235 + 1,909 and
       196 + 1,342 s

Up to the clock trees both runs gave route-10's figures; from global routing
on they differ from route-10 (120,430 cells at global routing, +4.2 ps
routed) and from route-10-t8 (120,423) by a few cells, as route-09 did
between two machines; the cause is not found.

Route-11's second ECO routing round was killed for memory at 19 GB while
route-11-t8's sign-off run and own checks ran beside it (48 GB machine). It
was not run again, so route-11 has no routed result of its second round.

The worst setup path of route-11-t8 is ``u_nco.pilot_adjust[0]`` to
``u_nco.advance_held``, +7.6 ps. Its worst hold path is the parameter
table's write data register ``ram_wdata[72]`` to ``u_table1``, +2.0 ps at
FF: as in route-10, the macro's typical-only view asks 50 ps of hold and its
clock arrives after the register's, and the ECO's two rounds repaired to
+9 ps in their estimates but kept +2.0 ps routed, less than the 3 ps that the
ECO aims to keep (doc/plan.rst, Margins).

Sign-off
--------

The release needs the record renewed first, and the command refuses
``--record`` together with ``--release``, so it ran on route-11-t8's ECO
output three times. The build's own ``make signoff`` had asked for both
flags, so its sign-off step ended in ``SIGNOFF ERROR`` at once, and its own
checks ran on:

* without flags, beside those own checks: ``SIGNOFF FAIL vychegda_str (not
  signed off): 27 passed; failed: record; open: size``, the record failing on
  7,434 excepted endpoints against route-08's 7,416;
* with ``--record``: ``SIGNOFF OPEN vychegda_str (not signed off): 27
  passed; open: size``, writing ``runs/signoff.csv`` (committed as 105f76f);
* ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a
  checkout of 105f76f, whose stages make found up to date::

     FAIL  size         1 of 2 items passed
           fail cells: 1.0569e+05 cells (at most 75000), buffers and ties aside; 50000 planned
     PASS  record       23 of 23 items passed
     SIGNOFF FAIL vychegda_str (not signed off): 28 passed; failed: size

  Each run took 29 to 38 minutes with eight jobs (the last beside a CI
  rehearsal).

Figures of route-11-t8 from the sign-off command (report of the run without
the release bars; the database is the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11-t8
   * - Setup, func, SS / TT / FF
     - +7.6 / +99.7 / +105.9 ps
   * - Hold, func and shift, FF / SS
     - +2.0 / +12.9 ps
   * - Worst slew, SS / TT / FF
     - 0.2811 / 0.2021 / 0.1788 ns (limit 0.32)
   * - Worst capacitance
     - 15.6 fF (limit 23.0)
   * - IR drop, SS
     - 1.58% VDD (9.94 mV), 1.56% VSS
   * - Power, SS, workload run
     - 104.0 mW
   * - Clock pin slew
     - 35.6 ps (limit 60)
   * - Cells
     - 113,611 synthesized, 105,689 as the size check counts them, 120,736
       placed
   * - Wire
     - 608,496 um, no router violation, no DRC violation
   * - Coverage, mutants
     - 95.65% lines, 92.42% branches; 30 of 30, control 15 of 20

Own checks (``make signoff``'s second part, on route-11-t8): SLVT 28.4% of
120,736 cells; die 181.116 x 235.440 um, utilization 54.2%; insertion and
skew within 350 and 80 ps for every clock (core_clk 313.2 / 59.0 ps, lanes
78.8 to 91.2 / at most 47.5 ps, cfg_clk 68.3 / 6.1 ps); lanes at most
20.9 ps clock minus data (``lane-table-route-11-t8.rst``); scan shift through
13 chains and 13,143 flip-flops; four-state reset; loop latency 21 cycles;
electrical report at least 5% kept at every corner and mode (worst
0.2811 ns of slew at SS). Each check rejected its bad input.

Hand-off views
--------------

``make handoff check-models check-models-fails check-sdc check-sdc-fails``
in another checkout of the same commit, with ``HANDOFF_FROM`` set to
route-11-t8's ``eco`` folder and ``HANDOFF_RUN=route-11-t8``, beside the
sign-off run: the models' 36 arcs
within 1.0 ps of the block at SS, FF and TT; the four stand-alone SDC files
within 0.1 ps on every port group; each failing case rejected. The hand-off
lane table equals ``lane-table-route-11-t8.rst``, and the pin map equals
route-09's. The lane window from the models, as the largest arc over the 68
lane data pins: setup 32.7 / 37.8 ps before a rising / falling edge and
hold 6.3 / 23.3 ps after it at SS; 16.4 / 18.9 and 12.0 / 17.6 ps at FF.
