place-01: first full-size placement
===================================

The first run of the whole RTL, at ``TRIAL_PHASES`` = 4, through synthesis,
floorplan, global placement with scan stitching, repair and detailed
placement. RTL of commit bf7108c, flow scripts as committed in 004f3b6.

Cell count
----------

Synthesis gave 112,718 cells (12,141 flip-flops) and 19,802 um2 with the ten
macros, against about 50,000 cells in the plan. The count by unit, from
``synth_stat_modules.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``farrow_interp`` x2
     - 16,962
   * - ``trial_correlator`` (shared part)
     - 16,820
   * - ``trial_branch`` x4
     - 15,960
   * - ``apsk_slicer`` x2 with cosine ROMs
     - 17,591
   * - ``timing_nco``
     - 10,120
   * - ``mm_detector`` and ``loop_filter``
     - 10,462
   * - ``pls_decoder``
     - 5,683

The decision loop's arithmetic (two cubic interpolators with a ten-bit
fraction, two ten-iteration CORDIC slicers with their products, and eight
12 by 12 products in the detector) maps to about three times the plan's
estimate on ASAP7. Four trial phases, the least that the requirements accept,
is therefore the value nearest the planned size; eight would add about 10,600
cells. The count stays an open item: the block is 2.3 times its planned size.

Timing
------

Global placement, timing-driven, ended at -652.8 ps before repair. After
``repair_design``, ``repair_timing`` and detailed placement:

.. code-block:: text

   4_detail_place 559 s rc=0
   worst slack max -105.0    tns max -40.0 ns

The worst endpoints by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Violating endpoints
     - Worst (ps)
     - Path
   * - ``mm_detector``
     - 67
     - -105.0
     - four products summed in one stage (30 levels)
   * - ``trial_correlator``
     - 544
     - -97.8
     - branch scan to the best branch
   * - ``timing_nco``
     - 94
     - -92.8
     - loop filter correction into the one-cycle position loop
   * - ``apsk_slicer``
     - 81
     - -87.9
     - interpolator output through the input fold into the first CORDIC stage
   * - ``pls_decoder``
     - 30
     - -86.4
     - step counter to the lane input
   * - ``frame_ctrl``
     - 149
     - -75.4
     - history write pointer logic into the frame entries
   * - ``farrow_interp``
     - 32
     - -61.0
     - fraction register to the second Horner sum
   * - ``loop_filter``
     - 23
     - -32.4
     - shift amount from the register bank to the integrator

Each of these is a path that the RTL must fix; the next run carries those
fixes. The decision loop has eight cycles of margin against its 24-cycle
limit, so the detector and the accumulator's correction may each take one
more stage.

Not run: clock trees, hold repair, routing, the fast corner.
