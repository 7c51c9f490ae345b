route-10: release 1.1, five RTL defects mended
==============================================

Release 1.0.1 (32ee50c, run route-09) had five defects that show at the
ports. This record gives each defect with its cause, the mend, and the bench
run that now holds it, then the layout of the mended RTL and its sign-off.

The five defects
----------------

Each test below fails on the RTL of 32ee50c and passes on the mended RTL;
the failing lines are the bench's own.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Bench run, and its line on 32ee50c
   * - 256APSK and 128APSK lost from a header that the search places up to
       1/8 symbol off
     - The header's pull-in charged the integrator with a few hundred ppm
       (period estimate 2.04948 for a true 2.04977), which the
       decision-directed loop could not pull back on 256APSK
     - Errors that a header symbol enters step the correction but not the
       integrator (``mm_detector`` tags them, ``loop_filter`` holds)
     - ``rst_cfg``, second part: ``dwell 0: timing error -114.7
       milli-symbol over symbols 512 to 640, limit 30.0 after symbol 512``
       (also +77.8 and -78.5 in two more dwells); mended, at most 4.3
   * - A new dwell's integrator starts with errors of the previous frame
     - ``loop_filter`` cleared the integrator at ``loop_clear``, with the old
       frame's last errors still 21 cycles from the filter
     - The integrator takes no step for the 22 cycles after the clear, the
       same errors whose corrections the accumulator drops
     - ``hop``, second part: ``PERIOD_ESTIMATE 0x020ccc8d after the last
       symbol of dwell 0, before the first of dwell 1, expected
       PERIOD_NOMINAL 0x020ccccd``, then the loop model leaves the RTL
   * - ``LAG_MIN`` near 4,095 stops the block until a core reset
     - A window lost inside a frame stayed invalid until a restart, and
       ``timing_nco`` never ended the frame, so no restart came
     - A lost window ends the frame and the frame behind it is dropped as a
       stale restart; ``LAG_MIN`` above 3,968, the largest that the history
       serves, is stored as 3,968
     - ``regs``: ``LAG_MIN near the top: dwell 6 output 5 of 6660 symbols``,
       then ``LAG_MIN 4080 written, read 4080, expected 3968`` and the
       watchdog
   * - A frame decided on the rings of the frame decoded after it
     - The table read for the next frame wrote the slicer's shadow set before
       the released frame had swapped its own set in
     - The rings are read when the frame's own first symbol leaves the
       interpolator; the length and pilot flag are read at release as before
     - ``codes``, second part: ``loop model: symbol 80 ... is no
       interpolation at the position that the modelled loop gives`` (frame 0)
   * - A ``TABLE_WRITE`` held over a core reset writes zeros
     - The core reset cleared ``TABLE_DATA``, and the held write was
       performed with it
     - ``TABLE_DATA0`` to ``TABLE_DATA3`` have no reset
     - ``rst_core``: ``table trial 0 (TABLE_WRITE met by a 11-cycle core
       reset 2 cfg cycles after reg_req): ... reads 0x000...0``, 9 errors

The RTL helpers' unit benches hold the same rules at the units:
``loop_filter_tb`` and ``mm_detector_tb`` (header tag and the 22-cycle
hold), ``timing_nco_tb`` and ``sample_history_tb`` (a lost window ends the
frame), ``param_table_tb`` (ring read timing) and ``reg_bank_tb``
(``LAG_MIN`` held at 3,968, 44 table writes cut by core resets). The
reference model follows the loop filter rule bit for bit, and its loop
table now starts 1/8 symbol off with pilot positions up to 1/8 symbol off,
as four trial phases give (model README). The bench has twelve runs, as the
sign-off command allows, so the three new tests run as second parts of
``rst_cfg``, ``hop`` and ``codes``, behind a quiet gap and with their own
``LAG_MIN`` and SOF thresholds written before their first dwell.

Size
----

The mended RTL synthesizes to 113,610 cells (sha256 18b900ab...), 992 more
than 1.0.1: the header tag through the slicers and detector, the filter's
hold counter, the format register and ring read of the parameter table, and
ABC's mapping of the changed units (``doc/unit_size.rst``). The sign-off
command's size check counts 105,689 cells (as route-11 reports them for the same netlist), buffers and ties aside, against a
bar of 75,000 (1.5 times the 50,000 planned)::

   OPEN  size         1 of 2 items passed
         fail cells: 1.0569e+05 cells (at most 75000), buffers and ties aside; 50000 planned

The row stands in ``signoff/pending``. No area recovery was tried in this
run.

The layout
----------

Route-10 is a clean clone of 2c4e409 at six threads. Synthesis to detailed
placement were taken from a build of the same RTL and flow in another
checkout, whose stamps matched, and the clock tree stage on ran in the clone.
Route-10-t8, a second clean clone at eight threads from an empty build, gave
the same netlist, the same detailed placement and the same clock tree result,
and at global routing -15.1 ps, -0.645 ns, hold -13.5 ps and 120,423 cells
(route-10: -0.650 ns, 120,430); it was stopped in detailed routing to free memory and cores for the CI
rehearsal, so it has no routed result. The docs, bench and hand-off name of
later commits were pulled into the clone before the sign-off step; no stage
reads them.

Flow's own reports (SS setup, FF hold), against route-09:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-10
     - route-09
   * - Synthesis
     - 113,610 cells
     - 112,618 cells
   * - Detailed placement
     - HPWL 510,451.5 um, worst setup -21.7 ps
     - HPWL 511,815.4 um
   * - Clock trees
     - -7.1 ps, -0.011 ns, hold +1.1 ps, 119,803 cells (2,834 hold buffers)
     - -3.2 ps, -0.015 ns, +2.6 ps, 119,132
   * - Global routing
     - -15.1 ps, -0.650 ns, hold -13.5 ps, 120,430 (443 hold buffers)
     - -16.6 ps, -0.679 ns, -1.0 ps, 119,663
   * - Detailed routing
     - +4.2 ps, hold -14.0 ps
     - +4.4 ps, -2.7 ps
   * - ECO round 1, routed
     - +7.6 ps, hold +1.6 ps, 120,662 cells (164 hold buffers)
     - +7.3 ps, -0.2 ps
   * - ECO round 2, routed
     - +8.0 ps, hold +2.1 ps, 120,735 cells (44 hold buffers)
     - +7.8 ps, +7.8 ps, 119,948

The hold left after global routing and detailed routing is one path, the
parameter table's write data register ``ram_wdata[112]`` to ``wd_in[112]``
of ``u_table0``: the register's clock arrives 35 ps before the macro's, and
the macro's typical-only view asks 50 ps of hold. Hold repair at global
routing reached +10 ps in its own estimate, while the stage's report read
-13.5 ps on this path; the cause of that difference was not found. The
ECO's rounds repaired to +9 ps in their estimates, and each routed result
kept only +1.6 and +2.1 ps, on neighbouring bits (``ram_wdata[69]``, ``ram_wdata[13]`` to ``u_table1``). So the
block meets hold but keeps less than the 3 ps that the ECO aims to keep
(doc/plan.rst, Margins), and a third round was not run. The worst setup
path is ``u_nco.pilot_adjust_valid`` to ``u_nco.base[119]``, +8.0 ps.

Stage times at six threads (the machine was shared with the second clone
until detailed routing and with CI): clock trees 1,390 s, global routing
2,517 s, detailed routing 4,084 s, the ECO's two rounds 353 + 3,898 s and
344 + 3,725 s. Each ECO routing round routes the whole block again (23,947
violations in its first iteration, none at the end).

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on the ECO's output
ended::

   SIGNOFF FAIL vychegda_str: 27 passed; failed: size, record

The size check failed as above. The record check compares the run's main
figures with ``runs/signoff.csv``, which still held route-08's, and passes
within 2%; route-10's failing figure was not read. On the same netlist,
route-11-t8's run failed it on one figure only, 7,434 excepted endpoints
against 7,416 recorded: the mended RTL's netlist has 18 more endpoints
under the constraints' exceptions than that of route-08 and route-09. The other 27 checks passed, among them lvs, drc,
slack, electrical, ir, clocks, power, gatesim, mutants, coverage, bench and
routing. Their figures, and those of the project's own checks that ran after
the command, were not read before route-10's build folder was lost.
Route-11 (``route-11.rst``) builds the same commit again, and its figures
are the release's.
