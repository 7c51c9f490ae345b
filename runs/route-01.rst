route-01: first clock trees and routing attempt
===============================================

The back half of the flow (clock trees, global and detailed routing) run
once on the placed database of place-01, to learn what the block needs
before closure. RTL of bf7108c; clock tree and routing scripts as committed
with this record.

Clock trees
-----------

``core_clk`` is one tree of SLVT ``BUFx24`` and ``BUFx12f`` buffers with the
wires estimated on M5. The 14 memory clock pins were taken off before the
tree was built and each was then joined to the nearest leaf net of the
flip-flop tree. Each lane clock and ``cfg_clk`` has a small tree of its own.
From ``scripts/check_clocks.tcl`` at SS, with the platform's wire estimate:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion (ps)
     - Skew (ps)
   * - ``core_clk``
     - 11,591
     - 401.2 (limit 350)
     - 70.4
   * - ``fe_clk0`` to ``fe_clk3``
     - 122 each
     - 81.5 to 107.2
     - 16.6 to 22.2
   * - ``cfg_clk``
     - 80
     - 247.5
     - 22.1

With the M5 wire estimate ``core_clk`` reads 248 to 331 ps, so the figure
against the 350 ps limit waits for extracted wires. ``cfg_clk`` has 247 ps
because its pin is on the south edge and its registers are on the north
edge; the pin moves north next to the register port in the next floorplan.
The lane trees are not yet matched to the data paths, so the 60 ps lane
offset is not addressed.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Overflow
     - Cells
     - Time
   * - Clock trees and repair
     - -88.7 ps / -28.2 ns
     - +5.6 ps
     - 
     - 118,812
     - 1,003 s
   * - Global route and repair
     - -127.0 ps / -61.7 ns
     - +10.0 ps
     - 0
     - 119,112
     - 1,097 s
   * - Detailed route
     - failed
     - 
     - 
     - 
     - 976 s

Detailed routing stopped 60% into its first pass:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net
     u_param_table.u_table1.macro_rdata\[0\] in worker of routeBox
     ( 139650 151620 ) ( 143640 155610 ).

The router found no way out of 23 pins on the west edge of the two parameter
tables. At ``u_table1`` a VDD strap on M5 (x 141.912 to 142.032 um) overlaps
the pin column (141.890 to 141.914 um) and a VSS strap stands 0.05 um west of
it; at ``u_table0`` a VDD strap with its via stack down to the rails stands
3 um in front of the pins. The fix is in the power grid script: keep the M5
straps and their via stacks clear of every macro's pin edge. ``u_bank0`` and
the four FIFOs also have straps within 0.3 um of their pins.

The setup figures come from the place-01 RTL; place-02 already removes most
of those paths. Not run: detailed routing to completion, fill, GDS, the ECO
stage, the sign-off run.
