place-03: placement of the pipelined loop with its accumulator fix
=================================================================

The same flow as place-02 on the RTL of commit e54162f, which adds the
accumulator's window-advance fix to place-02's RTL (the RTL is unchanged
since, up to 7dfb484). This is the run that the README's placed figures come
from.

.. code-block:: text

   1_synth 372 s          112,628 cells
   2_floorplan 135 s      core 183.006 x 238.410 um, die 185.166 x 240.570 um, die aspect 1.299
   3_global_place 1837 s  worst slack max -417.01 (before repair)
   4_detail_place 419 s   worst slack max -6.72   tns max -77.48 (ps)
   Design area 21514 um^2 49% utilization.
   LVT 21.1%, RVT 53.1%, SLVT 25.8% of cells

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - place-03
   * - Cells after synthesis
     - 113,465
     - 112,628
   * - WNS after detailed placement (ps)
     - -8.2
     - -6.7
   * - TNS (ps)
     - -104.4
     - -77.5
   * - SLVT share
     - 26.5%
     - 25.8%
   * - Worst path
     - ``LAG_MIN`` register to the lag limit
     - history restart flag to frame control's pilot release

The accumulator's fix adds the window's valid flag to its one-cycle loop
and did not show in the worst paths. The worst path now runs from the
history's restart flag through the stale-measurement test into the pilot
release of frame control; a register on that test is the next RTL fix, at
one cycle of pilot latency, which the lag leaves room for.

The block's outline comes from the synthesized area in each run, so it moved
by about 0.4 um from place-02; it is fixed from the first full pass on.

Not run: clock trees, routing.
