route-02: power strips at the pin edges, memory pins off the tracks
=====================================================================

RTL of e54162f, flow of 69caab3, in ``build/flow_d``. The floorplan kept the
M5 straps and their via stacks out of a strip along every memory pin edge, and
``cfg_clk`` moved to the north edge. Each memory clock pin got a buffer of its
own beside the nearest leaf buffer.

Clock trees and global routing
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS at FF (ps)
     - Cells
     - Time (s)
   * - Detailed placement
     - -11.2
     - not reported
     - not repaired
     - 115,263
     - 362
   * - Clock tree and repair
     - -11.1
     - -0.115
     - -0.1
     - 118,598
     - 625
   * - Global routing, hold repair only
     - -40.3
     - -8.93
     - +10.0
     - 119,047
     - 1,062
   * - The same, with setup repair (``build/flow_d`` of a scratch checkout)
     - -30.6
     - -2.52
     - +10.0
     - 119,279
     - 1,420

Global routing left no overflow. Setup repair on the global routes took the
failing endpoints from 650 to 260 and is on from e0c89bd. The worst paths left
are in the slicers (``sine_size`` to ``out_d_q``, ``ring_points_less_one`` to
``point``), in ``timing_nco`` (``blank_open`` to ``base``) and from
``u_history.restart`` to ``frame_ctrl``'s pilot release, each about 30 ps
short.

``scripts/check_clocks.tcl`` on the clocked database, with wires estimated
from placement: ``core_clk`` 428.1 ps insertion (limit 350) and 80.2 ps skew
(limit 80), latest at ``u_history.slot[3][0]``; the lane clocks 82 to 102 ps
and ``cfg_clk`` 85.4 ps, from 247.5 ps with its pin on the south edge.
``scripts/lane_table.tcl`` on route-01's clocked database gave 53.1 ps as the
worst clock-minus-data offset of the lanes (limit 60).

Detailed routing
----------------

The router stopped in its first iteration, after about ten minutes::

   Failed to find a path between pin u_param_table.u_table1.u_macro/rd_out[53] and source aps:
   ( 201 524 3 ) (Idx) / ( 139650 170844 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_param_table.u_table1.macro_rdata\[53\]
     in worker of routeBox ( 139650 167580 ) ( 143640 171570 ).

Eighteen pins failed, eight on ``u_table0`` and ten on ``u_table1``, whose
pins face open core. No power shape was left near them. The access point of
``rd_out[53]`` lies at y = 170.844 um, on an M4 track, while the pin spans
170.802 to 170.826 um: every table pin sat 18 nm off the 48 nm M4 track
pitch, because the table origins (y = 155.490 um) were not on it, and the
router placed the access points beside the pins. The banks sat 24 nm off and
the FIFOs 6 nm.

From 1f28fdf the core margin and height come in steps of eight rows
(2.16 um, 45 tracks), so every macro flush with a core edge, and the FIFOs
snapped to the same steps, have their pins on the tracks. The floorplan check
counts the pins off the tracks, and found all 1,684 memory pins of this run
off them. Table 0's pins also faced table 1 across an 8 um channel full of
logic; the tables are now 24 um apart. That change is a precaution, since the
pins that face open core failed alike.

Not run: detailed routing to completion, fill, GDS, sign-off.

Clock insertion
---------------

The latest ``core_clk`` sinks are about 300 ps from the edge at SS with wires
estimated from placement, and the clock check adds the port's driver and the
5% derate. The register tree's path to ``u_history.slot[3][0]`` reads::

   38.2  927.1 ^ core_clk (in)
   24.7  951.8 ^ wire9559/Y (BUFx12f_ASAP7_75t_SL)
   33.1  984.9 ^ delaybuf_6_core_clk/Y (BUFx24_ASAP7_75t_SL)
   22.4 1007.4 ^ delaybuf_7_core_clk/Y (BUFx24_ASAP7_75t_SL)
   ...
   42.6 1195.5 ^ clkbuf_leaf_351_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)

The tree builder treats the nine clock gates as macro sinks and balances the
register tree against the gated branches, whose own trees are up to five
levels deep behind the gate (1,920 sinks behind the correlator's live-buffer
gate). The two delay buffers it inserts cost 55 ps, and the long wire from the
south pin to the root another 25 ps. That is the gap to the 350 ps limit; it
is not addressed in this run.
