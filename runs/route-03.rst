route-03: first routed block and first full sign-off run
=========================================================

RTL of e54162f, flow of 1f28fdf with setup repair on the global routes
(e0c89bd), in ``build/flow_g``. The memory pins are on the M4 tracks and the
parameter tables 24 um apart. Detailed routing converged in eight iterations
to no violation, and the flow wrote the final database, the GDS and a timing
view for each corner.

Stages
------

Figures at SS with 5% OCV and the SDC's uncertainty; hold at FF. Placement,
the tree and global routing use estimated or global-route parasitics, and the
last two rows the extracted ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Time (s)
   * - Global placement
     - not reported
     - not reported
     - not repaired
     - not reported
     - 1,728
   * - Detailed placement
     - -11.2
     - not reported
     - not repaired
     - not reported
     - 348
   * - Clock trees and repair
     - -13.9
     - -0.114
     - -4.2
     - 118,413
     - 690
   * - Global routing, before repair
     - -42.9
     - -6.65
     - -8.6
     - 118,413
     -
   * - Global routing, after setup and hold repair
     - -34.1
     - -2.53
     - +10.0
     - 119,317
     - 1,621
   * - Detailed routing, extracted
     - -14.8
     - -0.141
     - +2.9
     - 119,317
     - 2,449
   * - Final database with fill
     - -14.8
     - -0.141
     - +2.9
     - 119,317
     - 164

Detailed routing left no violation, with 602,287 um of wire and 1,131,203
vias. Setup recovers about 20 ps from the global routes to the extracted
wires. The worst paths left::

   u_nco.pilot_adjust_valid -> u_nco.reach_lost                        -14.8
   gen_slicer[1].u_slicer.ring_points_less_one[0] -> point[0]          -13.8
   u_nco.pilot_adjust_valid -> u_nco.base[117]                         -13.6
   u_history.restart -> u_acquisition.u_frame_ctrl.pilot_valid          -7.4

Clock trees
-----------

``scripts/check_clocks.tcl`` on the final database with its extracted
parasitics, at SS::

   check_clocks: PASS core_clk insertion  304.3 ps (limit 350), skew  57.3 ps (limit 80), 12564 sinks
   check_clocks: PASS fe_clk0  insertion   79.0 ps (limit 350), skew  15.8 ps (limit 80), 122 sinks
   check_clocks: PASS fe_clk1  insertion   81.5 ps (limit 350), skew  14.4 ps (limit 80), 122 sinks
   check_clocks: PASS fe_clk2  insertion   93.7 ps (limit 350), skew  11.8 ps (limit 80), 122 sinks
   check_clocks: PASS fe_clk3  insertion   76.6 ps (limit 350), skew  12.9 ps (limit 80), 122 sinks
   check_clocks: PASS cfg_clk  insertion   78.9 ps (limit 350), skew   8.7 ps (limit 80), 80 sinks

The estimate from placement had read 428 ps for ``core_clk`` on route-02's
tree; the extracted wires are faster than the platform's estimate.

Own checks
----------

``make checks-signoff`` on the final database (before the ECO):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 29.8% of 119,317 cells, limit 35%: pass
   * - Outline
     - die 187.758 x 244.080 um, 1.300: pass
   * - Utilization
     - 50.1%, target 54% +- 1: fail
   * - Insertion and skew
     - every clock within 350 ps and 80 ps: pass
   * - Lane clock minus data
     - 67.4 ps at lane 2's 17 falling-edge captures, limit 60: fail
       (``lane-table-route-03.rst``)
   * - Scan shift through every chain of the final netlist
     - 13 chains, 13,094 flip-flops: pass
   * - Four-state reset of the RTL
     - every output known during and after each of 6 resets: pass
   * - Loop latency
     - 21 cycles, limit 24: pass

Each check also rejected its bad input. Lane 2's tree is 94 ps long against
77 to 82 ps for the other lanes, so its clock reaches the falling-edge
captures 45 to 67 ps after their data at SS; at FF the same flip-flops are
within 45 ps.

The utilization miss comes from the floorplan's growth allowance. The cells
grew 5.3% from the scan netlist to the routed one, against the 15% assumed,
so the core is too large. From dce6ede the floorplan assumes 6% and gives a
die of 181.116 x 235.440 um; that outline has not been routed yet.

Sign-off
--------

``signoff run signoff/vychegda_str.toml -D flow=build/flow_g -D final=build/flow_g
-j 8 --record`` on the final database before the ECO, both modes, at SS, TT
and FF, in 2,643 s::

   SIGNOFF FAIL vychegda_str (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; coverage 95.5% of lines and 92.2% of branches, 27 of 30 mutants
       and 15 of 20 in control logic
   * - size, structure, crossings, equiv, rtl
     - pass; ``rtl`` rests on random cycles for 123 of 41,041 compare points
   * - placement, macros, grid, power, electrical, parasitics, corners, sdc,
       constrained, exceptions, goals
     - pass; 103.5 mW at SS on the workload
   * - slack
     - setup/func/SS -14.8 ps (19 endpoints); hold/shift -22.7 ps at SS,
       -29.1 at TT, -31.9 at FF, all from ``scan_in[5]`` to
       ``u_history.slot[3][5]/SI``
   * - clocks
     - clock slew 72.3 ps at TT against 60 at two clock pins of lane 3's
       FIFO write-pointer synchronizer
   * - ir
     - 4.80% on VDD and 4.69% on VSS against 2%, worst inside the lane FIFOs
   * - routing
     - 6,400 markers, 6,392 of them corner spacing on M2 to M5
   * - drc
     - M2.S.6 210, M3.S.6 1,238, V1.M2.EN.2 26,355 and V1.S.3 3 markers in
       95 of the 475 windows, and 10 shapes of the database missing from the
       GDS
   * - lvs
     - the same 10 shapes missing from the GDS

The router's own check had found no violation. The flow wrote the routed
database after ``extract_parasitics``, which drops the router's patches, so
the database and the GDS lack them; sign-off's router check and the DRC deck
then see the gaps that the patches had filled. From 565c172 the database is
written before extraction. The IR drop comes from the lane FIFOs, 6.08 um wide
with their 1.5 mW, which reach the M5 straps through one or two strap pairs. The hold miss is the
``shift`` mode's input budget at ``scan_in[5]``, counted from the mean clock
arrival (165 ps at FF), against a flip-flop clocked 38 ps later behind one
input buffer. The flow repairs hold with the ``func`` constraints alone, so it
never saw that budget.

The scripted ECO stage ran on this database beside the sign-off run and was
killed for lack of memory (24 GB resident) before it finished. ``runs/signoff.csv``
holds this run's figures.

Not run: the ECO to completion, ``make signoff`` from a clean checkout.
