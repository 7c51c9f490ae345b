Runs
====

Each row is one run of the flow. A run that decided something has a record
of its own in this folder. Figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% on-chip variation and the SDC's uncertainty, from the flow's own
reports unless the row says otherwise.

The RTL of place-03 and of route-02 to route-09 is that of e54162f. Route-10
and route-11 have the RTL of 75347ce, which mends five defects that failing
bench runs show (``route-10.rst``). A later RTL change needs a reason from a report, a
review or a failing test.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Std. cell area (um2)
   * - place-01
     - RTL of bf7108c, flow of 004f3b6
     - detailed placement
     - -105.0
     - -40.0
     - not repaired
     - not routed
     - not routed
     - 112,718 (synthesis)
     - 13,772 (synthesis)
   * - place-02
     - RTL of e54162f less its accumulator fix, flow of e54162f
     - detailed placement
     - -8.2
     - -0.104
     - not repaired
     - not routed
     - not routed
     - 113,465 (synthesis)
     - 21,527 placed, with the macros
   * - place-03
     - RTL of e54162f, flow of e54162f
     - detailed placement
     - -6.7
     - -0.077
     - not repaired
     - not routed
     - not routed
     - 112,628 (synthesis)
     - 21,514 placed, with the macros
   * - route-01
     - RTL of bf7108c (place-01's database)
     - global route; detailed route failed
     - -127.0 at global route
     - -61.7
     - +10.0 ps at FF
     - 0
     - failed (DRT-0255)
     - 119,112
     - not reported

   * - route-02
     - RTL of e54162f, flow of 69caab3
     - global route; detailed route failed
     - -40.3 at global route
     - -8.93
     - +10.0 ps at FF
     - 0
     - failed (DRT-0255)
     - 119,047
     - 15,792, without taps and fill
   * - route-03
     - RTL of e54162f, flow of e0c89bd
     - final database and GDS; sign-off run
     - -14.8 extracted
     - -0.141
     - +2.9 ps at FF
     - 0
     - 0 (router)
     - 119,317
     - 15,816, without taps and fill

   * - route-04
     - route-03 with the detailed routing of 565c172
     - final database and GDS; drc, lvs and routing judged
     - -14.8 extracted
     - -0.141
     - +2.9 ps at FF
     - 0
     - 0 (sign-off's router check and DRC)
     - 119,317
     - 15,816, without taps and fill
   * - route-05
     - RTL of e54162f, flow of 6c77799 to the final database, clean clone
     - final database and GDS; ECO failed; sign-off run on the final database
     - -21.7 extracted
     - -0.304
     - -3.9 ps at SS (one scan input), FF met
     - 0
     - 0 (router, sign-off's router check and DRC)
     - 119,421
     - 15,824, without taps and fill
   * - route-06
     - route-05's placement, flow of 794dc14 to the final database, ECO of 927412f
     - ECO routed, timing views; sign-off cut off by a machine shutdown
     - +3.2 extracted (after the ECO)
     - 0
     - +1.3 ps at FF, +10.3 ps at SS (flow's timing)
     - 0
     - 0 (router)
     - 119,447
     - not reported
   * - route-07
     - RTL of e54162f, flow of 9fac335, bench of fd0c711, clean clone
     - ECO routed, GDS; full sign-off run
     - +5.1 extracted (sign-off)
     - 0
     - +1.9 ps at FF, +21.8 ps at SS (sign-off)
     - 0
     - 0 (router, sign-off's router check and DRC)
     - 119,466
     - 15,834, without taps and fill
   * - route-08
     - RTL of e54162f, flow of d67e94f, bench of 9231f0c, clean clone
     - ECO routed, GDS, hand-off views; sign-off with the release bars
     - +5.1 extracted (sign-off)
     - 0
     - +1.9 ps at FF, +21.8 ps at SS (sign-off)
     - 0
     - 0 (router, sign-off's router check and DRC)
     - 119,466
     - 15,834, without taps and fill

   * - route-09
     - RTL of e54162f, flow of 5629f8c, clean clone, six threads
     - ECO (two rounds) routed, GDS, hand-off views; sign-off with the release bars
     - +7.8 extracted (sign-off)
     - 0
     - +7.8 ps at FF, +15.7 ps at SS (sign-off)
     - 0
     - 0 (router, sign-off's router check and DRC)
     - 119,948
     - 15,850, without taps and fill
   * - route-09-t8
     - route-09's checkout at eight threads, NETLIST_ORDER=1
     - ECO (two rounds) routed, GDS; sign-off with the release bars
     - +7.8 extracted (sign-off)
     - 0
     - +8.1 ps at FF, +15.4 ps at SS (sign-off)
     - 0
     - 0 (router, sign-off's router check and DRC)
     - 119,900
     - 15,848, without taps and fill
   * - route-10
     - RTL of 75347ce (the five mends), flow of 2c4e409, clean clone, six threads; synthesis to detailed placement from a build of the same inputs
     - ECO (two rounds) routed, GDS; sign-off with the release bars failed
       size and record, and its build folder was lost before its figures were read
     - +8.0 (flow, after the ECO)
     - 0
     - +2.1 ps at FF (flow)
     - 0
     - 0 (router, sign-off's router check and DRC)
     - 120,735
     - 15,953, without taps and fill
   * - route-10-t8
     - route-10's checkout at eight threads, empty build
     - detailed routing, stopped to free the machine for CI
     - -15.1 at global route
     - -0.645
     - -13.5 ps at FF (global route)
     - 0
     - not routed
     - 120,423
     - 15,929, without taps and fill
   * - route-11-t8
     - RTL, flow and constraints of route-10, clean clone of d3a4b70, eight
       threads, empty build; the layout of release 1.1
     - ECO (two rounds) routed, GDS, hand-off views; sign-off OPEN, and FAIL
       on size alone under the release bars
     - +7.6 extracted (sign-off)
     - 0
     - +2.0 ps at FF, +12.9 ps at SS (sign-off)
     - 0
     - 0 (router, sign-off's router check and DRC)
     - 120,736
     - 15,953, without taps and fill
   * - route-11
     - route-11-t8's commit in a second clone at six threads, side by side
     - ECO round 2 routing, killed for memory
     - +5.6 after ECO round 1 (flow)
     - 0
     - +2.3 ps at FF after ECO round 1 (flow)
     - 0
     - 0 after ECO round 1 (router)
     - 120,652
     - 15,947, without taps and fill

Records
-------

* ``place-01.rst``: first full-size synthesis and placement; cell count and
  the worst paths that the RTL then had to fix.
* ``place-02.rst``: the RTL pipelined and ABC's delay target lowered; placed
  timing within 9 ps of the period.
* ``place-03.rst``: the same flow on the RTL with the accumulator's fix; the
  README's placed figures come from this run.
* ``route-01.rst``: clock trees and global routing on place-01; detailed
  routing blocked at the parameter tables' pins by power straps.
* ``route-02.rst``: the power strips at the pin edges; clock trees and global
  routing; routing stopped at memory pins off the M4 tracks.
* ``route-03.rst``: the first routed block, its own checks and the first
  full sign-off run.
* ``route-04.rst``: route-03's routing written before extraction; routing,
  DRC and LVS pass.
* ``route-05.rst``: ``make signoff`` from a clean clone on the 54% floorplan,
  with the lane capture branches and the FIFO straps; the ECO's four
  attempts; the full sign-off run on the final database.
* ``route-06.rst``: useful skew at the tree, scan flip-flop sizing, the ECO
  routed whole; the sign-off before the ECO, and the one on its output that
  a machine shutdown cut off.
* ``route-07.rst``: ``make signoff`` from a clean checkout on a new machine;
  the sign-off run on the ECO's output, its worst paths per mode and corner,
  and the own checks (``lane-table-route-07.rst``).
* ``bench-corrupt-turned.rst``: the ``corrupt`` run's QPSK header displaced
  towards -1 + j behind a missed header; the search places it 1/8 symbol
  late, as specified, and the testbench now lets such a frame settle.
* ``handoff-route-07.rst``: the first hand-off views, of route-07; the
  tool's timing models found optimistic, and the models' arcs taken from the
  block's own timing.
* ``route-08.rst``: release 1.0. ``make signoff SIGNOFF_FLAGS=--release``
  from a clean checkout with the frozen outline; every stage gave route-07's
  result again; the sign-off run, the own checks and the hand-off views and
  their checks (``lane-table-route-08.rst``).
* ``route-10.rst``: release 1.1. The five RTL defects of 1.0.1, their
  mends and the bench runs that hold them, the size left open, and the
  first layout of the mended RTL and its sign-off verdict.
* ``route-11.rst``: release 1.1 built again from empty build folders at
  eight and six threads after route-10's figures were lost; the sign-off of
  route-11-t8, its own checks and hand-off views
  (``lane-table-route-11-t8.rst``).
* ``route-09.rst``: release 1.0.1. The rebuild of 1.0 that failed the
  electrical check, its three causes and fixes, and route-09 and route-09-t8,
  both ``SIGNOFF PASS`` (``lane-table-route-09.rst``).
