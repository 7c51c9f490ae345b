route-07: the whole flow again from a clean checkout
=====================================================

``make signoff SIGNOFF_JOBS=8`` built route-07 in a clean clone of 9fac335,
with an empty ``build/`` on a new machine, from synthesis through the ECO
and its timing views, then ran the sign-off command and the project's own
checks. The bench commits 0520885, 704a6b6 and fd0c711 were pulled into the
clone during detailed routing. They change ``tb/vychegda_str_tb.sv`` alone,
which no flow stage reads, so every stage of route-07 is the one that
``make signoff`` at fd0c711 gives, and the sign-off ran with that bench.

The flow is route-06's, and the RTL that of e54162f. Route-06 took its
placement from route-05's build, whereas route-07 placed the block afresh.
Its tree stage ended 2.1 ps worse than route-06's, but every later stage
ended better, and detailed routing left setup met before the ECO.

Stages
------

Figures at SS with 5% OCV and the SDC's uncertainty, hold at FF. The tree
and global routing use estimated or global-route parasitics, and the last
rows the extracted ones. Six threads.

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
     - 
     - 421
   * - Floorplan
     - 
     - 
     - 
     - 
     - 123
   * - Global placement
     - 
     - 
     - 
     - 
     - 1,929
   * - Detailed placement
     - 
     - 
     - 
     - 
     - 458
   * - Clock trees, skew and repair
     - -15.3
     - -0.081
     - +3.4
     - 118,728
     - 780
   * - Global routing, before repair
     - -39.0
     - -7.27
     - -2.4
     - 118,728
     - 
   * - Global routing, after setup and hold repair
     - -22.7
     - -0.788
     - +10.0
     - 119,409
     - 1,821
   * - Detailed routing, extracted
     - +0.7
     - 0
     - +2.4
     - 119,409
     - 2,881
   * - Final database with fill
     - +0.7
     - 0
     - +2.4
     - 119,409
     - 195
   * - ECO, estimate before routing
     - +3.7
     - 0
     - +6.0
     - 119,466
     - 289
   * - ECO, routed and extracted
     - +5.1
     - 0
     - +1.9
     - 119,466
     - 2,928

At the tree, useful skew moved 54 launch clock pins ahead of their leaf
buffers (SLVT ``BUFx12f``) and gave 49 capture flip-flops an SLVT ``BUFx2``
of their own. Repair then resized 697 and 65 cells and added 3,157 hold
buffers. Repair after global routing resized 2,517 cells (2,395 by threshold
voltage) and added 551 hold buffers. Detailed routing left no violation,
with 604,064 um of wire and 1,136,207 vias, and setup met at +0.7 ps
(``u_nco.blank_open`` to ``u_nco.base[117]``).

The ECO repaired setup toward its 5 ps margin and hold toward 6 ps: 36
buffers on 19 nets for slew, 10 cells resized for setup (4 up, 6 by
threshold voltage) and 21 hold buffers, with 121 nets changed. Its routing
took every signal wire off and routed the block again in one session, with
no violation, 603,938 um of wire and 1,133,927 vias. The worst paths on the
extracted wires of the ECO's output::

   setup, SS
   u_nco.blank_open -> u_nco.base[117]                                  5.1
   u_acquisition.u_decoder.reference_i[4] -> weight_i[5]                5.1
   u_nco.loop_held[6] -> u_nco.base[110]                                5.2

   hold, FF
   u_history.slot[3][26] -> u_history.slot[3][31]                       1.9
   u_history.buffer_word[7] -> u_history.u_bank3.u_macro                3.6

The final netlist has 12,667 LVT and 359 SLVT scan flip-flops: 12,665 LVT
and 315 SLVT ``SDFHx1``, 32 SLVT ``SDFHx2``, and 14 ``SDFHx4``. Utilization
is 53.9% and the SLVT share 29.5% in the ECO's own report.

Sign-off
--------

The sign-off command ran twice on the ECO's output with eight jobs, from the
clean clone (``-D flow=build/flow -D final=build/flow/eco``).

The run that ``make signoff`` started ended ``SIGNOFF FAIL`` with 28 checks
passed and one failed: ``record``, whose file still held route-05's setup
slack (-21.7 ps, against +5.1 ps now). Every other figure lay within 2% of
the file. The command was then run again with ``--record``, which wrote
``runs/signoff.csv`` from this run's figures. That run passed every check
again and ended::

   SIGNOFF PASS vychegda_str: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the file.

The worst slack of each mode and corner in the first run (ps)::

   mode  check corner  slack  path
   func  setup SS        5.1  u_nco.blank_open -> u_nco.base[117]
   func  setup TT       99.4  fe_lane3_i[2] -> gen_lane[3].u_rx.fall_i[2]
   func  setup FF      106.2  fe_lane3_i[2] -> gen_lane[3].u_rx.fall_i[2]
   func  hold  SS       21.8  u_frame_ctrl.corr_jump_index[0] -> u_correlator.pilot_pos[37]/SI
   func  hold  TT       12.0  u_frame_ctrl.corr_jump_index[0] -> u_correlator.pilot_pos[37]/SI
   func  hold  FF        1.9  u_history.slot[3][26] -> u_history.slot[3][31]/SI
   shift setup SS     3976.4  rst_core_n -> u_frame_ctrl.entry[0][7]
   shift hold  SS       21.8  as in func
   shift hold  FF        1.9  as in func

Output setup at SS is +34.2 ps (``cr_pls_code[5]``). The other figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power
     - 104.4 mW on the workload run, func, SS, 100% of 418,465 pins annotated
   * - ir
     - 1.58% on VDD (9.95 mV), 1.56% on VSS (9.82 mV), limit 2%, worst at
       the lane FIFO macros
   * - drc, lvs, routing
     - 258 rules run with no marker, no short, no open of 120,311 signal nets
   * - electrical
     - no pin over its slew or capacitance limit, worst slew 0.297 ns at FF
   * - equiv
     - 13,114 registers, 87 outputs and 1,002 macro inputs proved equal to
       the synthesized netlist
   * - gatesim
     - all twelve runs pass on both netlists from three random starts and
       from all ones
   * - coverage
     - 95.5% of lines and 92.2% of branches
   * - mutants
     - 30 of 30 caught in the draw over all modules, 15 of 20 in control
       logic (survivors 98, 100, 102, 105 and 108)
   * - goals
     - 1,463.5 MBaud against at least 1,460

Own checks
----------

``make checks-signoff FINAL=build/flow/eco`` ran in the same ``make
signoff``, on the ECO's output with its extracted parasitics. Every check
passed, and each check's bad input was rejected:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_slvt.tcl``
     - 29.5% SLVT of 119,466 cells, limit 35%
   * - ``check_outline.tcl``
     - die 181.116 x 235.440 um (1.2999), utilization 53.9%
   * - ``check_clocks.tcl``
     - ``core_clk`` 326.6 ps of insertion and 63.2 ps of skew, lane clocks
       81.1 to 92.5 ps and at most 50.4 ps, ``cfg_clk`` 67.8 ps and 5.0 ps
   * - ``lane_table.tcl``
     - at most 20.9 ps of clock minus data (lane 2), against 60 ps
       (``lane-table-route-07.rst``)
   * - scan shift
     - 13 chains, 13,094 flip-flops, each chain's pattern seen at its
       ``scan_out``
   * - four-state reset
     - every output known during and after each of 6 resets
   * - ``loop_latency.py``
     - 21 cycles, limit 24

``core_clk`` insertion grew from route-05's 302.8 ps to 326.6 ps, within
the 350 ps target. Route-07 adds 49 capture delay buffers to
the tree, which can set the latest arrival; the sink that sets it was not
looked up.
