place-02: placement after the RTL timing fixes
==============================================

The second full-size run, after the long paths of place-01 were fixed in the
RTL and ABC was given a delay target below the period. The RTL is that of
commit e54162f except for the accumulator's window-advance fix of that
commit (two gates in ``timing_nco`` and one multiplexer in
``sample_history``); the flow is that of e54162f.

Cause and fix
-------------

place-01 showed two kinds of long path. Some stages held too much logic for
888.9 ps at SS: the detector summed four 12 by 12 products in one stage, the
slicer folded its input into the first CORDIC iteration, and the branch scan,
the header decision and the decoder's inputs each had a long chain. These
were pipelined: the slicer now takes 12 stages, the detector 5, and the
accumulator registers the loop filter's correction, which brings the loop
latency to 21 cycles against the limit of 24. The acquisition's registers
were added where its latency has slack.

The other cause was in synthesis. ABC was run with ``-D 888.9``, and its
script sizes every path down until it just meets the target with no wires.
That left nothing for clock-to-output, setup, uncertainty, OCV and the
placed wires, so most modules' paths ended near the period. ABC now maps
for 650 ps.

Result
------

.. code-block:: text

   1_synth 415 s          113,465 cells, 19,991 um2 with the macros
   2_floorplan 143 s
   3_global_place 2080 s  worst slack max -295.27 (before repair)
   4_detail_place 262 s   worst slack max -8.16   tns max -104.41 (ps)
   Design area 21527 um^2 49% utilization.
   LVT 20.8%, RVT 52.7%, SLVT 26.5% of cells

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
   * - Cells after synthesis
     - 112,718
     - 113,465
   * - WNS after detailed placement (ps)
     - -105.0
     - -8.2
   * - TNS (ns)
     - -40.0
     - -0.104
   * - Worst path
     - detector products to pair sum
     - ``LAG_MIN`` register to the accumulator's lag limit

The worst path now starts at a configuration register, which changes only
while the block is idle. The aim for placed timing, no worse than about -45 ps (5% of the period),
is met.

Not run: clock trees, hold repair beyond the detail stage, routing.
