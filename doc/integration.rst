vychegda-str integration
========================

vychegda-str is one flat hard block: the symbol timing recovery of the
receiver, with four source-synchronous lanes on its west edge, the
carrier-recovery neighbor on its east edge, the register port on its north
edge, and the core clock, resets and scan on its south edge. This guide tells
you, as the owner of the receiver's top level, how to place, power, clock,
constrain, program and test it. Every figure names the run that made it. The
figures here are from run route-11-t8 (runs/route-11.rst), the run of
release 1.1, except where a figure names another run.

The block is not signed off. Its synthesized netlist has 113,611 cells
(105,689 as the sign-off command's size check counts them, buffers and ties
aside) against the 50,000 that the requirements plan, and that check, which
allows 75,000, fails it. The size row stands in the block's pending list, so
the sign-off command ends in ``SIGNOFF OPEN``; every other check of that
command passed on route-11-t8, and the results below are judged.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the output of
the ECO stage (``build/flow/eco/``) and its extracted parasitics. To take the
views from another build's ECO folder, which is then only read, you run::

   make handoff HANDOFF_FROM=/path/to/flow/eco HANDOFF_RUN=route-11-t8

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vychegda_str.gds``
     - The layout with fill, as judged by the sign-off run. The SRAM macros are fakeram
       views and have no layout of their own.
   * - ``vychegda_str.lef``
     - Abstract of the outline: signal pins on their sides and layers, the
       supply pins on M9, obstructions on M1 to M8 over the whole block
   * - ``vychegda_str_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
       25 C)
   * - ``vychegda_str.v``
     - Gate-level netlist without fill and taps, ties kept
   * - ``vychegda_str.spef``
     - Extracted parasitics of that netlist
   * - ``vychegda_str_func_slow.sdc`` and ``_fast``, ``vychegda_str_shift_slow.sdc`` and ``_fast``
     - Stand-alone constraints for each mode and corner
   * - ``vychegda_str_scan_chains.txt``
     - Order of every scan chain
   * - ``lane_table.rst``
     - Capture timing of every lane flip-flop at SS and FF
   * - ``pin_map.rst``
     - The pin map below
   * - ``work/``
     - The timing models as the tool wrote them, before their arcs were set
       to the block's own figures

The models, the constraints and the pin map are made by the project's own
scripts (``flow/handoff.tcl``, ``scripts/handoff_sdc.tcl``,
``scripts/pin_map.py``), and ``make check-models`` compares the models with
the block's own timing.

Outline and pins
----------------

The outline is a rectangle of 181.116 x 235.440 um (42,642 um2), frozen at
RTL freeze and held by the outline check, so that you can plan around it. Signal pins are 24 nm wide on M4 (west and east) and M5
(north and south). Each lane's 18 pins sit together, with its clock in the
middle, so that you can route a lane as one matched group.

.. include:: pin_map.rst

Power
-----

The block's grid runs from M1 and M2 rails over M5, M6 and M7 straps to an M8
and M9 mesh. The M9 straps are the block's supply pins. The abstract
obstructs M1 to M8 over the whole block and leaves M9 open, so you connect the
block by laying your own M9 straps over its M9 pins along their length. No
other block shape lies on M9.

The block's static IR drop was held to 2% per rail at SS (12.6 mV of 0.63 V),
with the macros at their stated power (3.0 mW for each 256x64 bank, 4.0 mW
for each 256x128 table, 1.5 mW for each lane FIFO). Route-11-t8 gives 1.58% on VDD (9.94 mV) and 1.56% on VSS (9.82 mV),
worst at the lane FIFO macros. The macro powers are assumed figures, not
measured ones, so these drops are estimates.

The drops of a hierarchy add. The drop of your grid from the chip's supply to
the block's M9 pins comes on top of the block's own, so your grid must keep
its share within the chip's limit less the block's 1.58%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Mean arrival, SS (ps)
     - Mean arrival, FF (ps)
   * - ``core_clk``
     - south
     - 313.2
     - 59.0
     - 259.1
     - 177.7
   * - ``fe_clk0`` .. ``fe_clk3``
     - west, one per lane
     - 78.8 to 91.2
     - at most 47.5
     - 59.2 to 66.9
     - 37.9 to 42.6
   * - ``cfg_clk``
     - north
     - 68.3
     - 6.1
     - 60.7
     - 39.7

The insertion is the latest arrival at any register, latch or macro clock pin
after the clock port, with the late derate (``scripts/check_clocks.tcl``),
and the skew is the spread of those arrivals. Because the ``core_clk`` tree
and each lane tree reach macro clock pins, whose views are typical only, their
insertion and skew are estimates. The mean arrival is the mean over the
block's registers with the assumed port drivers, and it is what the east and
north port budgets count from (``scripts/handoff_sdc.tcl``).

The east and north budgets assume that your registers on the other side of
the port see the same clock edge as the block's registers. You must balance
``core_clk`` at the carrier-recovery neighbor's registers to the block's mean
arrival, and ``cfg_clk`` at the register port master to the block's mean
``cfg_clk`` arrival. Any difference between the two arrivals moves time
between the block and the other side, out of the 578 ps (east) and 4.5 ns
(north) budgets. The hand-off models hold the block's internal clock delay in
their arcs, so a top-level timing run with the models shows any shortfall
directly.

``core_clk`` and the lane clocks are asynchronous to each other, and so is
``cfg_clk``. The four lane clocks are mesochronous. The block crosses every
domain through its own synchronizers and FIFOs, so no skew between the clocks
needs balancing.

Lanes
-----

Each lane is captured at the block's pins on both edges of its own forwarded
clock. The block requires every lane data pin (``fe_lanek_i``, ``fe_lanek_q``,
``fe_lanek_frame``) to be valid from 200 ps before to 200 ps after each edge
of ``fe_clkk`` at the block's pins, and the lanes are constrained against the
clock pin itself, not against any internal arrival. What you must match is
therefore the delay from the front end's pins to the block's pins of
``fe_clkk`` and of its 17 data pins. The window that the front end gives,
shifted by each data pin's delay less the clock's delay at each corner, must
still cover 200 ps either side of each edge at the block.

Inside the block, the capture flip-flops sit on their own clock branch, one
buffer deep like their data. The hand-off models give the window that the
block needs at its pins, as the largest setup and hold arc over the 68 lane
data pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before a rising edge (ps)
     - Hold after a rising edge (ps)
     - Setup before a falling edge (ps)
     - Hold after a falling edge (ps)
   * - SS
     - 32.7
     - 6.3
     - 37.8
     - 23.3
   * - FF
     - 16.4
     - 12.0
     - 18.9
     - 17.6

Within the 200 ps either side of each edge, this leaves the rest for the
mismatch between the clock and its data, for jitter, and for the 80 ps of
setup uncertainty that the block's constraints keep. The models leave out the
port drivers, whereas the per-lane table (``lane_table.rst``) times the lanes
with the assumed ``BUFx4`` drivers on the clock and data pins. The table gives,
at every capture flip-flop, the setup and hold slack against the 200 ps
window and the clock minus data offset inside the block: at least +91.5 ps of
setup and +152.5 ps of hold slack at SS, and at most 20.9 ps of offset
against 60 ps.

Constraints
-----------

Each stand-alone SDC file holds the block's own constraints for one mode and
corner, generated from ``constraints/func.sdc`` or ``constraints/shift.sdc``.
The block's files count the east, north, scan and reset budgets from the mean
clock arrival at its registers, which the sign-off tools measure as they read
the file. The stand-alone files write that arrival out as numbers instead,
one set for each corner. A file's header lists each clock's mean arrival and
the early and late arrival at the register nearest that mean, and every delay
that counts from it adds the early arrival for ``-min`` and the late arrival
for ``-max``. Read into a timing run of the block's netlist and parasitics,
each stand-alone file gives the same worst slack on every port group as the
block's own file, within 0.1 ps in both modes at SS and FF (``make
check-sdc``).

The last part of each file, below its marked line, holds the environment that
the block assumed: a ``BUFx4_ASAP7_75t_R`` driving every input, clocks
included, and 10 fF on every output. You replace that part with your own
drivers and loads. The arrivals in the header were measured with it, so you
renew them if your drivers change the clock ports' slew.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer inside the block, so you may
release it at any time relative to its clock. Its clock must run for the
release to take effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - While asserted
   * - ``rst_core_n``
     - ``core_clk``
     - every core register at reset (the parameter tables and
       ``TABLE_DATA0`` to ``TABLE_DATA3`` keep their contents), each lane's
       FIFO write side held too, ``cr_valid`` low, register requests held
   * - ``rst_fe0_n`` .. ``rst_fe3_n``
     - ``fe_clk0`` .. ``fe_clk3``
     - the lane's capture, word count and FIFO cleared and its data ignored,
       the lane empty to the core
   * - ``rst_cfg_n``
     - ``cfg_clk``
     - register port idle, ``reg_ack`` low

Each reset alone is specified, so the block needs no release order. After any
core or lane reset the four FIFOs are flushed and the lanes realign at the
next frame flag, so after the last of them is released the block waits for
the next dwell start. A register request that meets the core reset is held
and is acknowledged after the reset ends. For bring-up, start every clock,
release the resets, program the registers and then set ``ENABLE``.

Register programming
--------------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk`` (doc/interface.rst). A register access takes about five
``cfg_clk`` cycles from ``reg_req`` to ``reg_ack``. ``CONTROL`` leaves reset
at 0x0000000E, with ``ENABLE`` low and ``LOOP_ENABLE``, ``PILOT_CORRECT`` and
``BRANCH_GATING`` high.

Before you set ``ENABLE``, load both parameter tables for every PLS code that
the traffic can carry: write ``TABLE_DATA0`` to ``TABLE_DATA3``, then
``TABLE_WRITE`` with the code and the table number, once for table 0 and once
for table 1. Set ``PERIOD_NOMINAL``, ``LOOP_GAIN``, ``SOF_THRESHOLD``,
``PILOT_THRESHOLD``, the three scrambling states, ``HEADER_RADIUS`` and
``LAG_MIN`` where their reset values do not fit. Then write ``CONTROL`` with
``ENABLE`` set (0x0000000F keeps the other bits at their reset values). The tables keep their contents through a core reset, and so
do ``TABLE_DATA0`` to ``TABLE_DATA3``, but the other registers do not.
``TABLE_DATA`` is unknown after power-up, so write all four words before the
first ``TABLE_WRITE``.

While traffic runs, the following writes are defined:

.. list-table::
   :header-rows: 1

   * - Write
     - Effect
   * - A table entry
     - The frame read goes first, and the write follows within two cycles.
       A frame keeps the parameters that it read at its header, so a new
       entry applies from the next header of that code.
   * - ``LOOP_GAIN``
     - The new gains apply to the errors from the cycle after the write.
   * - ``LOOP_ENABLE`` low
     - The detector's errors are ignored and ``T = PERIOD_NOMINAL``. Set
       again, the loop starts from ``PERIOD_NOMINAL``.
   * - ``ENABLE`` low
     - The block returns to idle and ends the dwell at the next sample.
   * - ``STATUS``
     - Writing 1 clears a sticky bit. A bit set in the cycle of the write
       stays set.

The status and count registers may be read at any time. The specification
gives no behavior during traffic for a change of the other control
registers, so write them while ``ENABLE`` is low.

Scan
----

The block is full scan with 13 chains, each within one clock domain. In
``shift`` mode you hold ``scan_en`` and ``scan_mode`` high and run all six
clocks at 100 MHz. Change ``scan_en`` and ``scan_mode`` at least one shift
period before the next clock edge, since neither mode times their own
transitions. The scan inputs and outputs have 5 ns each way against the mean
arrival of their chain's clock, and the resets must stay released while
shifting.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Stages each
   * - 0 to 3
     - ``fe_clk0`` to ``fe_clk3``
     - 119: 118 flip-flops and one lockup latch
   * - 4
     - ``cfg_clk``
     - 78 flip-flops
   * - 5 to 12
     - ``core_clk``
     - 1,574 flip-flops (chain 12: 1,575)

A lane chain begins and ends on rising-edge flip-flops. Its falling-edge
flip-flops follow the first flip-flop behind a ``DLLx1`` lockup latch, which
is transparent while the clock is low, so every stage shifts one bit a
cycle. Every flip-flop passes its inverted output to the next, so a chain
inverts at each flip-flop and not at the latch. ``vychegda_str_scan_chains.txt``
lists every chain in order. The reset synchronizers are not scanned, and
``scan_mode`` bypasses them.

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result (route-11-t8)
   * - Block sign-off
     - ``SIGNOFF OPEN``, and ``SIGNOFF FAIL`` under the release bars, on the
       size alone; every other check passed in both modes at SS, TT and FF:
       setup +7.6 ps at SS, hold +2.0 ps at FF, with DRC, LVS and IR drop;
       the project's own checks passed (runs/route-11.rst)
   * - Timing models
     - ``make check-models``: 36 arcs of nine ports at each of SS, FF and TT
       within 1 ps of the block's own paths (a data pin of lanes 0 and 3 on
       both edges, ``cr_phase[0]``, ``cr_sym0_i[0]``, ``cr_pls_code[5]``,
       ``reg_wdata[0]``, ``reg_req``, ``reg_rdata[0]``, ``reg_ack``).
       ``make check-models-fails`` rejects a model with one arc 5 ps late.
   * - Stand-alone SDC
     - ``make check-sdc``: the worst slack from and to each port group in
       both modes at SS and FF within 0.1 ps of the block's own constraints
       ``make check-sdc-fails`` rejects a file with one
       delay 5 ps late.
   * - Abstract
     - VDD and VSS pins on M9, obstructions on M1 to M8, checked when it is
       written
   * - Netlist
     - free of fill, tap and decap cells
   * - Lane table
     - the same as the one recorded at sign-off

The tool's model of the block (OpenROAD ``write_timing_model``) came out
optimistic on both setup and hold against the block's own paths at SS: by up
to 19 ps at the ``core_clk`` data pins, 12 ps at the ``cfg_clk`` pins, 3 ps at
the lanes and 23 ps at the scan inputs, with output delays up to 11 ps short
(runs/handoff-route-07.rst; the tool's model of route-08 has the same arcs). ``flow/handoff.tcl`` therefore sets each setup
and hold arc to the block's own figure and shifts each output table to the
block's delay at 10 fF. The setup arcs of the resets and the scan inputs,
which end under ``set_max_delay`` bounds rather than clocked checks, and the
arcs of the scan outputs, which are cut in ``func``, keep the tool's values.
The output tables are exact at 10 fF only, and the setup and hold arcs are
scalars, taken with an ideal input edge. ``check-models`` takes its block
figures with the same procedure that sets the arcs, so it guards the files
and corners that you receive rather than the procedure, which was checked by
hand on ``cr_phase[0]`` only.

The following were not checked: the abstract in a top-level floorplan and
router, the connection of a top-level M9 grid to the block's pins, the IR
drop of the whole hierarchy, a top-level timing run with the models, and the
models' reset and scan arcs. The GDS is the signed-off file, copied. The
power of 104.4 mW (SS, workload run), every path through a memory, and the
``core_clk`` and lane clock insertion rest on the typical-only SRAM views and
are estimates.
