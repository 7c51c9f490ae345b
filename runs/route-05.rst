route-05: the 54% floorplan from a clean checkout, designed lane trees, FIFO grid
====================================================================================

``make signoff`` on a clean clone, ``build/`` empty, RTL of e54162f. The flow
files that each stage read are those of 6c77799 up to the final database:
the stages are stamped with the content of their inputs, and the commits
after 6f1043d that the clone took in while it ran changed only the clock tree
stage (before it started) and the ECO stage. What is new against route-03:

- the floorplan allows the 6% growth measured on route-03 (dce6ede), for 54%
  utilization: die 181.116 x 235.440 um, core 176.796 x 231.120 um;
- the lane FIFOs have M5 straps of their own at 1.08 um (6f1043d);
- the scan inputs keep their hold check in the flow's constraints (6f1043d);
- each lane's 34 capture flip-flops hang on a branch of their own from the
  clock pin (5aed70e), and a flip-flop that the tree builder leaves on a trunk
  net gets a buffer of its own (182b4b0); here that was one flip-flop;
- the ECO stage delays the clock of failing capture flip-flops and advances
  that of failing launch flip-flops (e468a93 to 6c77799).

Stages
------

Figures at SS with 5% OCV and the SDC's uncertainty; hold at FF. The tree and
global routing use estimated or global-route parasitics, and the last rows the
extracted ones. Six threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Time (s)
   * - Floorplan
     - not timed
     - not timed
     - not timed
     - 13,094 scan flip-flops
     - 132
   * - Global placement
     - not reported
     - not reported
     - not repaired
     - not reported
     - 1,998
   * - Detailed placement
     - -15.4
     - not reported
     - not repaired
     - not reported
     - 507
   * - Clock trees and repair
     - -25.4
     - -0.510
     - +0.5
     - 118,693
     - 840
   * - Global routing, before repair
     - -50.3
     - -6.36
     - -0.7
     - 118,693
     -
   * - Global routing, after setup and hold repair
     - -41.4
     - -3.08
     - +10.0
     - 119,421
     - 1,787
   * - Detailed routing, extracted
     - -21.7
     - -0.304
     - +1.0
     - 119,421
     - 3,064
   * - Final database with fill
     - -21.7
     - -0.304
     - +1.0
     - 119,421
     - 199

Detailed routing left no violation after its iterations, with 604,549 um of
wire and 1,134,348 vias; utilization is 53.9%. The worst paths at the final
database::

   u_nco.pilot_adjust_valid -> u_nco.base[117]                         -21.7
   u_nco.pilot_adjust_valid -> u_nco.base[74]                          -18.9
   gen_slicer[0].u_slicer.ring_points_less_one[1] -> point[5]          -15.1
   u_nco.pilot_adjust_valid -> u_nco.base[109]                         -15.1

Each launches at 275 to 278 ps and captures at 228 to 232 ps: the tree's
spread, not the logic, takes the last 20 ps, as on route-03.

ECO
---

The ECO stage did not complete on route-05, so ``make signoff`` stopped
there, and the sign-off below ran on the final database before the ECO. Each
attempt ran ``flow/eco.tcl`` on ``build/flow/6_final.odb`` with its extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Flow of
     - What the ECO did
     - How its routing ended
   * - e5f3dc2
     - 40 capture clock pins delayed (setup estimate -21.7 to -20.3 ps); setup
       by sizing to -20.3 ps; 4 hold buffers; 236 nets to route again
     - stopped 90% into the first iteration: DRT-1231, no access point at
       ``u_acquisition.u_correlator.gen_branch[2].u_branch.symbol[14]/SE``
   * - 6c77799
     - the same, and 4 launch clock pins moved ahead of their leaf buffers
       (estimate -3.6 ps), setup by sizing to +0.4 ps, 21 hold buffers with
       6 ps of margin, 13 slew buffers; 175 nets to route again
     - DRT-1231 at the same pin; that pin's net (a scan enable branch) had its
       wires taken off and the router ran again in the same session, which
       ended with 272 violations (154 shorts, 89 end-of-line keep-outs, 17
       spacing, 12 others) after its iterations; extracted setup -13.1 ps,
       hold at FF -5.4 ps
   * - 3e25f38
     - the same, and the wires of 2,405 more nets whose pins lay within 1 um
       of a changed cell taken off
     - DRT-1231 at the same pin; stopped by hand to keep memory for the
       sign-off run
   * - 2a9d3f3
     - the same with a reach of 0.5 um (1,145 nets), and the 119,420
       unchanged cells locked while the new ones were legalized
     - DRT-1231 at the same pin, with no neighbour moved and its neighbours'
       wires off; the router ran again as in the second attempt and ended
       with 1,359 violations (656 shorts, 495 end-of-line keep-outs, 114
       spacing, 94 others); extracted setup -13.3 ps, hold at FF -6.1 ps

So the pin's lack of access does not come from the ECO's moves or from the
wires around it, and a second router run in the same session does not
converge. What the ECO session sees at that pin that the detailed routing
stage did not has not been found. The capture and launch clock buffers took
the setup estimate from -21.7 to +0.4 ps before routing; the two routed (but
not clean) results read -13.1 and -13.3 ps, and hold at FF -5.4 and -6.1 ps,
so the ECO's estimate of its new clock nets, which it times without wires,
is some 13 ps optimistic. Next: load the final database alone and run the
router's pin access on that instance, and estimate the new nets' wires
before the ECO decides.

Sign-off
--------

``signoff run signoff/vychegda_str.toml -D flow=build/flow -D final=build/flow
-j 4 --out build/signoff/route05_final`` on the final database before the ECO
(its GDS made by ``make build/flow/6_final.gds``), both modes, at SS, TT and
FF, with the pending list of route-03, in 3,132 s::

   SIGNOFF FAIL vychegda_str (not signed off): 25 passed; failed: ir, slack, clocks, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, crossings, equiv, rtl, bench, coverage,
       mutants, gatesim
     - pass; coverage 95.5% of lines and 92.2% of branches; mutants 15, 20 and
       27 survive, as on route-03
   * - placement, macros, grid, routing, drc, lvs, electrical, parasitics,
       corners, sdc, constrained, exceptions, power, goals
     - pass; 103.4 mW at SS on the workload; drc on the windows that the
       command samples
   * - ir
     - 1.58% on VDD and 1.56% on VSS against 2%: the drop is met, and the
       check failed only on route-03's pending row, which is now removed
   * - clocks
     - every clock pin's slew within 60 ps: met, and the check failed only on
       route-03's pending row, which is now removed
   * - slack
     - setup/func/SS -21.7 ps, 34 endpoints, 0.304 ns in all; hold/func/SS and
       hold/shift/SS -3.9 ps at ``scan_in[7]`` to
       ``u_acquisition.u_correlator.live[1448]/SI``; every other mode and
       corner met
   * - record
     - the floorplan's areas, the exception counts and the hold slack moved
       from route-03's record; renewed with ``--record`` (below)

So route-05 closes the IR drop (4.80% on route-03), the clock slew (72.3 ps),
the shift-mode hold at ``scan_in[5]`` (-31.9 ps) and the routing, drc and lvs
checks on a new outline. What is left is setup by 21.7 ps at 34 endpoints and
one hold endpoint by 3.9 ps at SS, which the ECO exists to repair.

``signoff run ... --only slack,exceptions,placement,size,macros,grid --record``
on the same database renewed ``runs/signoff.csv``. Ten figures were renewed: the cell,
core and die areas, both slacks, the exception counts and the synthesized
cells. The power and the wire length stay route-03's (103.5 mW and 602,288
um), within 2% of route-05's (103.4 mW and 604,549 um).

Own checks
----------

``make checks-signoff FINAL=build/flow`` on the final database before the
ECO, with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 29.7% of 119,421 cells, limit 35%: pass
   * - Outline and utilization
     - die 181.116 x 235.440 um, 1.300; utilization 53.9%, target 54% +- 1:
       pass
   * - Insertion and skew at SS
     - ``core_clk`` 302.8 ps and 53.5 ps; ``fe_clk0`` to ``fe_clk3`` 83.7 to
       93.4 ps and 43.0 to 47.4 ps; ``cfg_clk`` 67.8 ps and 5.3 ps; limits
       350 ps and 80 ps: pass
   * - Lane clock minus data
     - at most 18.8, 16.3, 23.8 and 20.0 ps in lanes 0 to 3, limit 60: pass
       (``lane-table-route-05.rst``)
   * - Scan shift through every chain of the final netlist
     - 13 chains, 13,094 flip-flops: pass
   * - Four-state reset of the RTL
     - every output known during and after each of 6 resets: pass
   * - Loop latency
     - 21 cycles, limit 24: pass

Each check also rejected its bad input. The lane skews rose from about 15 ps
to 43 to 47 ps because the capture flip-flops are now clocked about 50 ps
before the rest of their lane, which the lane's hold repair covers.

Not run on route-05: the own checks and the sign-off on an ECO result, since
no ECO completed.
