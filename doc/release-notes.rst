vychegda-str release notes
==========================

Releases are named by commit. The checkout in which release 1.0 landed
holds no tag, so a ``v1.0`` tag, where one exists, is only an extra name.

Release 1.1
-----------

Release 1.1 is the commit that carries these notes. Its layout, figures and
hand-off views come from run route-11-t8 (runs/route-11.rst). The block is
**not signed off**: its synthesized netlist has 113,611 cells (105,689 as the
sign-off command's size check counts them, buffers and ties aside) against
the 50,000 that the requirements plan, and that check allows 75,000. The
size row stands in ``signoff/pending``, so the verdict is ``SIGNOFF OPEN``,
not ``SIGNOFF PASS``, and under the release bars ``SIGNOFF FAIL`` on size
alone. Under the release bars 28 checks passed and size
was the only failure; the project's own checks passed.

What changes in the RTL, each change held by a bench run that fails on the
RTL of 1.0.1:

- Errors of header symbols move the accumulator through the correction but
  no longer step the integrator (specification, Loop filter). A found
  header's offset (specification, Header decision) had charged the
  integrator during its pull-in with a few hundred ppm, which the
  decision-directed loop could not pull back on 256APSK. Run ``rst_cfg``
  (its second part) holds 256APSK and 128APSK within 0.03 symbol from
  headers placed up to 0.116 symbol off, at 111 ppm.
- The integrator takes no step for 22 cycles after a restart clears it, the
  errors of symbols emitted before the restart, whose corrections the
  accumulator already drops. A restarted frame starts from
  ``PERIOD_NOMINAL`` with its own errors only. Run ``hop`` (second part).
- A history overrun inside a frame ends the frame, so that ``ENABLE`` low, a
  lane error or the next dwell start recover the block, and ``LAG_MIN``
  above 3,968 (0xF80), the largest lag that the history serves, is stored
  as 0xF80. Run ``regs``.
- A frame's rings are read from the tables when its own first symbol leaves
  the interpolator, and its length and pilot flag at the read as before, so
  a frame decoded behind it no longer overwrites its rings. Run ``codes``
  (second part).
- ``TABLE_DATA0`` to ``TABLE_DATA3`` have no reset and keep their words
  through a core reset, so a ``TABLE_WRITE`` held over the reset writes the
  entry that was set up before it. Run ``rst_core``.

The specification and the interface also state the rules that a testbench
needed and correct several figures (the reset value of ``HEADER_RADIUS``,
the recommended register values in one place, the rate of false SOF
candidates, ``FIFO_OVERFLOW`` on every dropped word, frames at a dwell
start, ``FRAME_COUNT``, ``PLS_CODE``, and the reads of ``TABLE_WRITE`` and
``TABLE_READ``). The flow, the constraints and the outline are those of
1.0.1.

Figures of route-11-t8 (sign-off command): setup +7.6 ps at SS, hold
+2.0 ps at FF (less than the 3 ps that the ECO aims to keep), worst slew
0.281 ns at SS, IR drop 1.58%, 104.0 mW, 120,736 cells routed.

The default thread count of the flow (``THREADS``) is now 8, that of the
release run, so that ``make signoff`` on this commit builds at
route-11-t8's thread count.
A release run records its figures first with ``SIGNOFF_FLAGS=--record`` and
then runs with ``SIGNOFF_FLAGS=--release``, since the command refuses the
two together.

Release 1.0.1
-------------

Release 1.0.1 is commit 32ee50c; its flow is that of 5629f8c. It is
superseded by 1.1, which mends five defects of its RTL. Its layout, figures and hand-off views
come from run route-09, built with ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout and an empty ``build/``, which gave ``SIGNOFF PASS``
under the release bars with every own check passing. Run route-09-t8, the
same checkout at eight threads with the netlist's feed-through buffers in
another order, passed too (runs/route-09.rst). Both verdicts rest on the size limit of
100,000 cells that was then locked. At the requirements' 50,000 the size
check allows 75,000, and their 112,618 synthesized cells fail it.

Why: release 1.0 (c385ea3, run route-08) did not rebuild to ``SIGNOFF
PASS``. Built again from a clean checkout on a second machine of the same
kind, it placed differently and failed the electrical check: 17 SE pins at
0.333 ns of slew against 0.32 at FF. Its setup and hold came out 2 and 3 ps
away from route-08's.

What changes, in the flow only (the RTL, the constraints and the testbench
are those of 1.0):

- Synthesis names each feed-through buffer after the wire bit it drives and
  writes the netlist sorted by name. Yosys had numbered those buffers in an
  order that differed from run to run, so the netlist's cell order, and with
  it every layout, differed between two builds of one commit.
- ``scan_en`` is distributed by a tree built by placement region at
  detailed placement (at most 32 SE pins within 24 um on a leaf), in place
  of the chain of large buffers that ``repair_design`` had built, whose
  routed slews were 1.6 times their placement estimate and reached
  0.297 ns on route-08. Global routing repairs slew and capacitance again
  after its timing repair, and the ECO repairs them with 15% of margin.
- Hold repair no longer takes setup slack: allowed to, it had put hold
  buffers for scan shift paths on drivers shared with setup-critical paths
  (two of them, 63.5 ps, on the rebuild's worst path).
- The ECO repairs to 8 ps of setup and 9 ps of hold, and runs a second round
  from its routed output where the routed block keeps less than 3 ps of
  either.
- ``make signoff`` reads the ECO's block at SS, TT and FF in both modes and
  fails where a worst slew or capacitance keeps less than 5% of its limit.
- ``THREADS`` sets the thread count of every OpenROAD stage (6 unless set)
  and is stamped; ``NETLIST_ORDER`` reorders the feed-through buffers in the
  netlist file, a check that the file order alone does not move the layout.

Figures: route-09 setup +7.8 ps at SS, hold +7.8 ps at FF, worst slew 0.272 ns at SS, 119,948 cells, 104.2 mW; route-09-t8 +7.8 ps, +8.1 ps, 0.275 ns, 119,900 cells (runs/route-09.rst).

Release 1.0
-----------

Release 1.0 is the first release of vychegda-str, the parallel symbol timing
recovery block of the DVB-S2X receiver: one flat ASAP7 block at 1.125 GHz
with ten SRAM macros. It is commit c385ea3. Its layout, its figures and its
hand-off views come from run route-08, which rebuilt the block with ``make
signoff`` from a clean checkout and an empty ``build/``, and gave ``SIGNOFF
PASS`` under the sign-off command's release bars with every own check
passing (runs/route-08.rst). It is superseded by 1.0.1: built again from a
clean checkout on a second machine, it failed the sign-off command's
electrical check, so its figures hold for route-08's layout alone.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is that of e54162f, frozen since route-02, with the flow, constraints
and testbench of the release commit. You build the block and its views
with::

   make signoff SIGNOFF_FLAGS=--release
   make handoff

.. list-table::
   :header-rows: 1

   * - View
     - Corners and modes
   * - GDS with fill, abstract LEF with the supply pins on M9
     -
   * - Timing models (Liberty)
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C)
   * - Gate-level netlist without physical-only cells, and its SPEF
     - one extraction, read at every corner
   * - Stand-alone SDC
     - ``func`` and ``shift``, each at SS and FF
   * - Per-lane table of the capture flip-flops
     - SS and FF
   * - Scan chain order and pin map
     -

doc/integration.rst is the guide for the receiver's top level. The memories
are the platform's fakeram views, which have typical-corner timing only and
no layout, so every figure through a memory, the power and the IR drop are
estimates.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - route-08
   * - Output rate at 2.05 samples per symbol
     - at least 1,460 MBaud
     - 1,463.5 MBaud
   * - Decision loop latency
     - at most 24 cycles
     - 21 cycles
   * - Worst setup slack, SS, extracted
     - 0 ps
     - +5.1 ps
   * - Worst hold slack, every mode and corner
     - 0 ps
     - +1.9 ps (FF)
   * - Outline and utilization
     - 1.3 tall to wide, 54%, at most 42,650 um2
     - 181.116 x 235.440 um (42,642 um2), 53.9%
   * - Static IR drop per rail, SS
     - 2%
     - 1.58% (VDD), 1.56% (VSS)
   * - Power, SS, workload
     -
     - 104.4 mW (estimate)
   * - Cells
     - about 50,000
     - 119,466 routed

Known weaknesses
~~~~~~~~~~~~~~~~

``signoff/pending`` is empty: no check of the sign-off command and no own
check is failing. The following are open and are listed in the README with
their figures.

- The block has 119,466 cells against the roughly 50,000 that the
  requirements expect, because the arithmetic is pipelined for 1.125 GHz
  and the correlator's shared logic was not in the first estimate
  (doc/plan.rst, Sizes). No area recovery has been tried.
- Setup and hold are met with little margin: +5.1 ps and +1.9 ps.
- Five mutants of the control draw survive (98, 100, 102, 105 and 108); the
  bar is met, and none is proved equivalent by the sign-off command. The
  README gives, for each, the reasoning why no port shows it or what a test
  would need.
- Coverage is 95.7% of lines and 92.3% of branches.
- The ``overflow`` run catches mutant 20 in one of its three episodes. A
  shift of the fill point by one or two groups keeps the catch, and a larger
  one fails the run on the RTL, so the catch cannot be lost silently.
- A frame found again behind a missed header is judged from its 180th
  symbol on, and a lane clock that stops briefly outside its reset is not
  seen until the next dwell start.
- The timing models take their arcs from the block's own timing, because
  the tool's models were up to 23 ps optimistic. The output tables are exact
  at 10 fF only, and the arcs of the resets, scan inputs and scan outputs
  keep the tool's values.
- The flow's own timing views (``6_final_slow.lib`` and ``_fast.lib`` in the
  build folder) are written without the extracted wires and are not handed
  off.
- The abstract, the models and the stand-alone SDC have not been used in a
  top-level floorplan, router or timing run.
