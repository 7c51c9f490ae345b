route-08: release 1.0 from a clean checkout
===========================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` built route-08 in a
clean clone of d67e94f with an empty ``build/``, from synthesis through the
ECO and its timing views, then ran the sign-off command under its release
bars and the project's own checks. ``make handoff`` then wrote the views for
the top level from the ECO's output.

The RTL is that of e54162f. The flow differs from route-07's in three ways,
none of which changes a tool command: the floorplan takes the die from its
settings (181.116 x 235.440 um) instead of deriving it from the cell area;
the stages from the clock tree on read their settings through
``flow/report.tcl``, which also holds the extraction and timing of the routed
wires and the fill and write of the final database; and global placement can
run without timing weights, which only CI asks for. The commits up to
9231f0c (testbench runs at the limits of the FIFOs and of frame length, the
re-found header, the ``regs`` run at ``LAG_MIN`` 0, documents and hand-off
scripts) were pulled into the clone during the ECO's routing. None of them
changes a file that a flow stage reads, so every stage is the one that
``make signoff`` gives at 9231f0c, and the sign-off ran with that bench.

Every stage repeated route-07: the same reports at every stage, and the ECO's
DEF and netlist equal to route-07's byte for byte (the SPEF differs only in
its date). Runs repeat at a fixed thread count, and the frozen outline is
route-07's die, so this is expected. The sign-off figures are therefore
route-07's, and ``runs/signoff.csv`` was not written again: the ``record``
check found every figure within 2% of it.

Stages
------

Figures at SS with 5% OCV and the SDC's uncertainty, hold at FF, six threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Time (s)
   * - Synthesis
     -
     -
     -
     - 112,618
     - 358
   * - Floorplan
     -
     -
     -
     -
     - 99
   * - Global placement
     -
     -
     -
     -
     - 1,502
   * - Detailed placement
     -
     -
     -
     -
     - 341
   * - Clock trees, skew and repair
     - -15.3
     - -0.081
     - +3.4
     - 118,728
     - 650
   * - Global routing, after repair
     - -22.7
     - -0.788
     - +10.0
     - 119,409
     - 1,322
   * - Detailed routing, extracted
     - +0.7
     - 0
     - +2.4
     - 119,409
     - 2,024
   * - Final database with fill
     - +0.7
     - 0
     - +2.4
     - 119,409
     - 112
   * - ECO, estimate before routing
     - +3.7
     - 0
     - +6.0
     - 119,466
     - 206
   * - ECO, routed and extracted
     - +5.1
     - 0
     - +1.9
     - 119,466
     - 2,017

The flow took 2 hours 27 minutes, against about 3 hours 20 minutes for
route-07, with fewer other jobs on the machine. Detailed routing of the ECO
converged in one session (23,946, 2,664, 1,257, 19 and 0 violations over its
iterations).

Sign-off
--------

The sign-off command ran once, with eight jobs and the release bars, in 27
minutes::

   SIGNOFF PASS vychegda_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slack of each mode and corner (ps)::

   mode  check corner  slack  path
   func  setup SS        5.1  u_nco.blank_open -> u_nco.base[117]
   func  setup TT       99.4  fe_lane3_i[2] -> gen_lane[3].u_rx.fall_i[2]
   func  setup FF      106.2  fe_lane3_i[2] -> gen_lane[3].u_rx.fall_i[2]
   func  hold  SS       21.8  u_frame_ctrl.corr_jump_index[0] -> u_correlator.pilot_pos[37]/SI
   func  hold  TT       12.0  u_frame_ctrl.corr_jump_index[0] -> u_correlator.pilot_pos[37]/SI
   func  hold  FF        1.9  u_history.slot[3][26] -> u_history.slot[3][31]/SI
   shift setup SS     3976.4  rst_core_n -> u_frame_ctrl.entry[0][7]
   shift setup FF     4392.0  rst_core_n -> u_param_table.ram_ce[1]
   shift hold  SS       21.8  as in func
   shift hold  FF        1.9  as in func

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power
     - 104.4 mW on the workload run, func, SS, 100% of 418,465 pins
       annotated (an estimate: the memories' power is the stated figure)
   * - ir
     - 1.58% on VDD (9.95 mV), 1.56% on VSS (9.82 mV), limit 2%, worst at
       the lane FIFO macros
   * - routing, lvs
     - no open of 120,311 signal nets, no short, no router violation, no net
       above M7
   * - drc
     - 258 rules on 92 of the die's 456 windows, as the command draws them;
       56,316 markers in 18 rules that stock blocks break too are not judged
   * - electrical
     - no pin over its slew or capacitance limit, worst slew 0.297 ns at FF
   * - equiv
     - 13,114 registers, 87 outputs and 1,002 macro inputs proved equal to
       the synthesized netlist
   * - gatesim
     - all twelve runs pass on both netlists from three random starts and
       from all ones
   * - coverage
     - 95.7% of lines and 92.3% of branches
   * - mutants
     - 30 of 30 caught in the draw over all modules, 15 of 20 in control
       logic (survivors 98, 100, 102, 105 and 108)
   * - goals
     - 1,463.5 MBaud against at least 1,460; die 42,642 um2 against at most
       42,650 um2

Own checks
----------

``make checks-signoff`` ran in the same ``make signoff``, on the ECO's output
with its extracted parasitics. Every check passed, and each check's bad input
was rejected:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_slvt.tcl``
     - 29.5% SLVT of 119,466 cells, limit 35%
   * - ``check_outline.tcl``
     - die 181.116 x 235.440 um (1.2999) equal to the frozen outline,
       42,642 um2, utilization 53.9%
   * - ``check_clocks.tcl``
     - ``core_clk`` 326.6 ps of insertion and 63.2 ps of skew, lane clocks
       81.1 to 92.5 ps and at most 50.4 ps, ``cfg_clk`` 67.8 ps and 5.0 ps
   * - ``lane_table.tcl``
     - at most 20.9 ps of clock minus data (lane 2), against 60 ps, at SS
       and FF (``lane-table-route-08.rst``)
   * - scan shift
     - 13 chains, 13,094 flip-flops, each chain's pattern seen at its
       ``scan_out``; a netlist with one chain cut rejected
   * - four-state reset
     - every output known during and after each of 6 resets; the RTL with
       a reset taken out rejected (``reg_ack`` unknown)
   * - ``loop_latency.py``
     - 21 cycles, limit 24; rejected at a limit of 20

Hand-off
--------

``make handoff check-models check-models-fails check-sdc check-sdc-fails
HANDOFF_FROM=<clone>/build/flow/eco HANDOFF_RUN=route-08`` ran in the same
clone once the ECO's output was written, beside the sign-off command. The
absolute ``HANDOFF_FROM`` keeps that make from stamping the flow's stages
again while the sign-off run reads them. A plain ``make handoff`` after
``make signoff`` ended found every stage's stamp unchanged and every view up
to date. The views and checks took 1,635 s in all:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - Abstract
     - 13
     - VDD and VSS pins on M9, obstructions on M1 to M8
   * - Models at SS, FF and TT
     - 146, 150, 141
     - 480 arcs each from the block's own timing
   * - Stand-alone SDC, func and shift at SS and FF
     - 81, 79, 63, 63
     - the same as route-07's but for the run name
   * - Lane table, SS and FF
     - 122
     - 20.9 ps at most, the same as ``lane-table-route-08.rst``
   * - ``check-models``
     -
     - 36 arcs at each of SS, FF and TT within 1 ps of the block
   * - ``check-models-fails``
     -
     - the SS model with the ``cr_phase[0]`` setup arc 5 ps later rejected
   * - ``check-sdc``
     -
     - every port group of both modes at SS and FF within 0.1 ps
   * - ``check-sdc-fails``
     -
     - the func file at SS with the ``cr_phase`` input delay 5 ps later
       rejected (70.19 ps against 75.2 ps)

The models hold the same arcs as route-07's, in another order, and the
tool's own models (``work/``) are the same too, so the findings of
runs/handoff-route-07.rst stand for this release. Not run: the abstract,
the models and the SDC in a top-level floorplan, router or timing run.
