route-06: useful skew at the tree, scan flip-flop sizing, the ECO routed whole
================================================================================

Built in the clean clone of route-05 (``build/`` of its own), RTL of
e54162f. Synthesis, floorplan and placement are route-05's databases: their
stamped inputs are the same at the final commit. What each later stage read:

- the clock tree, global routing and detailed routing: the flow of 794dc14;
- the final database: the same, with ``flow/finish.tcl`` of 2f36714;
- the ECO: ``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/settings/eco.tcl``
  and the ``Makefile`` of 927412f.

``flow/settings/cts.tcl`` and ``flow/useful_skew.tcl`` differ between 794dc14
and 927412f in comments only. What is new against route-05:

- after the tree's setup repair, useful skew on what is left
  (``flow/useful_skew.tcl``, 8b034d3): 50 launch flip-flops got a ``BUFx12f``
  of their own ahead of their leaf buffer and 33 capture flip-flops a
  ``BUFx2`` ahead of their clock pin, each where the other side's paths kept
  35 ps; setup was repaired again;
- from the tree on, repair may size the scan flip-flops and change their
  threshold voltage (794dc14). The final database has 12,647 LVT ``SDFHx1``,
  324 SLVT ``SDFHx1``, 31 SLVT ``SDFHx2`` and 24 ``SDFHx4``;
- the ECO changes no clock, repairs setup at every endpoint to 5 ps by sizing
  and threshold voltage, and routes the whole block again along the guides
  in a session of its own (c3819df, d2b5f4b, 927412f).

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
   * - Synthesis to detailed placement
     - route-05's
     - 
     - 
     - 
     - 
   * - Clock trees, skew and repair
     - -13.2
     - -0.060
     - +0.5
     - 118,740
     - 840
   * - Global routing, before repair
     - -41.0
     - -5.40
     - -0.7
     - 118,740
     -
   * - Global routing, after setup and hold repair
     - -32.7
     - -1.06
     - +10.0
     - 119,432
     - 1,681
   * - Detailed routing, extracted
     - -6.2
     - -0.020
     - -0.5
     - 119,432
     - 2,843
   * - Final database with fill
     - -6.2
     - -0.020
     - -0.5
     - 119,432
     - 166
   * - ECO, estimate before routing
     - +5.3
     - 0
     - +6.2
     - 119,447
     - 286
   * - ECO, routed and extracted
     - +3.2
     - 0
     - +1.3
     - 119,447
     - 2,875

Against route-05 the tree stage ends 12 ps better (-25.4 ps) and the routed
block 15.5 ps better (-21.7 ps). Detailed routing left no violation, with
604,366 um of wire and 1,134,866 vias. Hold at SS was -10.1 ps on the
extracted wires of the final database. The worst setup paths there all start
at ``u_nco.pilot_adjust[7]``, now an SLVT ``SDFHx2``, which global routing's
hold repair had given two hold buffers in a row on its output (67 ps)::

   u_nco.pilot_adjust[7] -> u_nco.base[75]                             -6.2
   u_nco.pilot_adjust[7] -> u_nco.base[117]                            -5.2
   u_nco.pilot_adjust[7] -> u_nco.base[110]                            -4.1
   u_nco.pilot_adjust[7] -> u_nco.base[59]                             -3.5

The worst hold path at FF is ``scan_in[7]`` through its input buffer to
``u_acquisition.u_correlator.live[1448]/SI`` (-0.5 ps), whose clock arrives
40 ps after the mean arrival that the input delay counts from.

ECO
---

``make signoff`` ran the ECO stage on the final database with its extracted
parasitics (``flow/eco.tcl``, 286 s). It inserted 9 buffers on 4 nets for
slew, resized 9 cells for setup (7 by threshold voltage, 2 up), to 5 ps of
margin at every endpoint, and added 6 hold buffers with 6 ps of margin: the
estimate went from -6.2 to +5.3 ps of setup and from -0.5 to +6.2 ps of hold
at FF, +10.0 ps at SS. With the other 119,423 cells locked it legalized the
new ones, and 53 nets changed.

Its detailed routing (``flow/eco_route.tcl``) took the wires of all 120,179
signal nets off and routed the block again along the guides in one session,
with no pin left without access point: no violation after its iterations,
604,150 um of wire and 1,133,475 vias, in 2,875 s. Extracted, setup is
+3.2 ps (``u_nco.loop_held[2]`` to ``u_nco.base[110]``), hold +1.3 ps at FF
(a parameter table's write data pin) and +10.3 ps at SS. The timing views
``eco/6_final_slow.lib`` and ``eco/6_final_fast.lib`` were then written from
the ECO's output, one session a corner.

The ECO's routing, tested first on route-05
-------------------------------------------

Before route-06, the ECO of 728f166 (clock buffers, sizing and hold, the
changed nets and their neighbours' wires taken off) was run on route-05's
final database up to its global routes, in a scratch build with four
threads, and its detailed routing then ran in sessions of its own:

- routing only the changed nets, in a fresh session, stopped at the same scan
  enable pin (DRT-1231) 80% into the first iteration, with 1,359 violations
  counted by then;
- with every signal wire taken off (``flow/eco_route.tcl`` of c3819df), the
  router routed the block clean in 65 minutes (19.1 GB), with 604,386 um of
  wire. Extracted, setup read -13.1 ps and hold at FF -5.0 ps. The ECO's
  launch buffers had taken the setup estimate from -20.3 to -3.6 ps, and the
  worst path's launch flip-flop ``u_nco.pilot_adjust_valid`` still launched
  at 274.6 ps (275.2 before). That is why the ECO now changes no clock. The
  hold misses, up to 5.0 ps at FF, were scan shift paths in
  ``u_acquisition.u_frame_ctrl`` whose flip-flops the ECO had not touched;
  every route, the clock nets' included, was new, and their cause was not
  established further.

The same scratch build ran the ECO of d2b5f4b (sizing and hold only) on
route-05 up to its routing, with no setup margin and on the worst endpoint
only: 24 cells resized (20 by threshold voltage) and 16 hold buffers took the estimate from -21.7 to
+0.3 ps and hold at FF to +6.3 ps. It was not routed.

Sign-off
--------

The sign-off command ran twice on route-06.

On the final database before the ECO (``-D final=build/flow``, four jobs):
``SIGNOFF OPEN``, 28 checks passed, and slack open alone. Setup in ``func``
at SS missed by 6.155 ps at 6 endpoints (0.020 ns in all), every one from
``u_nco.pilot_adjust[7]`` to ``u_nco.base``; hold missed by 1.291 ps at SS in
both modes, at ``scan_in[7]`` to ``u_acquisition.u_correlator.live[1448]/SI``.
Power was 104.17 mW and the wire 604,370 um; the mutants check passed.

On the ECO's output (``make signoff`` with eight jobs) the command had
passed every check it had finished, slack among them with its 42 items, DRC,
LVS, IR drop, clocks, mutants and the gate-level simulation, when the machine
it ran on was shut down with routing, goals and the record still running.
That run has no verdict and its reports were lost with the machine, so
route-06 is not signed off. Route-07 builds the same flow again from a clean
checkout.

Own checks
----------

The project's own checks (``make checks-signoff``) were to run after the
sign-off command on the ECO's output and did not start before the shutdown.
The lane table, clock, SLVT and outline figures of route-06 are therefore not
recorded; the ECO's report gave a utilization of 53.9% and an SLVT share of
29.2%.
