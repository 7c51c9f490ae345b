route-04: the routed database written before extraction
=========================================================

route-03's databases up to global routing, with detailed routing run again by
``flow/detail_route.tcl`` of 565c172, which writes the database before
``extract_parasitics``. It ran in a scratch checkout of e0c89bd with that file
(and ``flow/eco.tcl`` of 565c172), so that the earlier stages' stamps stayed
valid. Routing is deterministic at the fixed thread count: the router reported
the same violation counts in each of its eight iterations, the same 602,287 um
of wire and 1,131,203 vias, and the same extracted slack (-14.8 ps at SS,
+2.9 ps hold at FF).

Only the checks that read the layout's shapes were run again, with
``signoff run ... --only drc,lvs`` and ``--only routing``:

.. list-table::
   :header-rows: 1

   * - Check
     - route-03
     - route-04
   * - routing
     - 6,400 markers
     - 0 violations, 0 opens of 120,162 signal nets, 0 shorts, none above M7
   * - drc
     - M2.S.6 210, M3.S.6 1,238, V1.M2.EN.2 26,355, V1.S.3 3, and 10 shapes
       missing from the GDS
     - no marker outside the rules that stock blocks break, on 95 of the 475
       windows; the GDS holds every shape of the database
   * - lvs
     - 10 shapes missing from the GDS
     - pass

So all three failures of route-03 came from the router's patches that
extraction had dropped. Both runs printed only the stale pending rows as
failures, and those rows are removed. The other checks of route-03 stand for
this database too, since its cells and wires are the same, but they were not
run on it.

Not run on route-04: the whole sign-off, the ECO, the own checks.
