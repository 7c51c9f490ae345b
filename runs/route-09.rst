route-09: release 1.0.1 from a clean checkout
=============================================

Release 1.0 (c385ea3, run route-08) did not rebuild to ``SIGNOFF PASS``: a
clean checkout of c385ea3 built with ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` on a second machine of the same kind failed the
sign-off command's electrical check. This record gives that rebuild as the
run before, the cause found, the changes of 1.0.1, and the two runs that
show the result: route-09 at six threads, the release run, and route-09-t8 at
eight threads with the netlist's feed-through buffers in another order.

The run before: 1.0 rebuilt on a second machine
-----------------------------------------------

Built from an empty ``build/`` folder, without the locked limits beside the
clone (so the lock comparison did not apply), in 2 hours 23 minutes to the
ECO's views and about 45 minutes for the sign-off command and the own checks::

   SIGNOFF FAIL vychegda_str (not signed off): 27 passed; failed: electrical
   fail slew/func/FF: 17 pins over; worst u_acquisition.u_correlator.live[1032]$_DFF_P_/SE 0.333 ns (at most 0.32)
   fail slew/shift/FF: the same 17 pins
   pass slew/func/SS: worst live[1032]/SE 0.315 ns (at most 0.32); TT 0.3178 ns

Every own check passed (SLVT 28.9%, lanes at most 23.2 ps clock minus data,
clocks within 350 and 80 ps, 13 chains shifted, reset, loop 21 cycles, each
bad input rejected). Stage by stage against route-08:

.. list-table::
   :header-rows: 1

   * - Stage
     - The rebuild
     - route-08
   * - Synthesis
     - 112,618 cells; ``1_synth.v`` sha256 58caa3fc...
     - 112,618 cells; sha256 a3b17167...
   * - Detailed placement
     - HPWL 515,046.3 to 506,387.3 um, worst setup -23.2 ps
     -
   * - Clock trees
     - WNS -16.2 ps, TNS -0.118 ns, hold +1.3 ps, 118,746 cells
     - -15.3, -0.081, +3.4, 118,728
   * - Global routing
     - -29.4 ps, -2.197 ns, +9.8 ps, 119,609 cells
     - -22.7, -0.788, +10.0, 119,409
   * - Detailed routing
     - -8.4 ps, -0.024 ns, +2.2 ps
     - +0.7, 0, +2.4
   * - ECO before routing
     - +3.1 ps, hold +6.1 ps
     - +3.7, +6.0
   * - ECO routed
     - +3.2 ps, hold +5.2 ps (FF), 119,661 cells
     - +5.1, +1.9, 119,466
   * - Sign-off
     - FAIL (electrical), 104.2 mW, IR 1.58%
     - PASS, 104.4 mW, 1.58%

The worst setup path of the rebuild, ``u_nco.loop_held[6]`` to
``u_nco.base[113]``, began with two hold buffers (``hold13737``,
``hold12797``, 63.5 ps together) and a rebuffer.

Cause 1: the synthesized netlist differs from run to run
--------------------------------------------------------

The first stage whose output differs is synthesis. The rebuild's
``1_synth.v`` has another hash than route-08's with the same cell count. A
third synthesis of c385ea3 on this machine (in a clean clone, the same Yosys
and inputs) gave a third hash, 3fa99608..., again with 112,618 cells; route-07
and route-08 had given the same netlist. Against route-08's, the third
netlist differs in 158 lines only: the same feed-through buffers
(``BUFx2_ASAP7_75t_L`` between a register and a second name of its output,
such as ``gen_part[1].mu_stage3`` behind ``gen_part[0].mu_stage3``) in
another order and so under other numbers. Yosys's ``insbuf`` takes the
connections in an order that is not fixed from run to run; the project gives
Yosys no thread count, time limit or random seed. The netlist's cell order
is the order in which OpenROAD reads the instances, and placement follows
it, so every stage after synthesis differed.

The project took nothing from the file system, a hash table, the environment
or the machine that reached a stage: the RTL list is sorted, each Liberty
pattern matches one file, OpenROAD's thread count is pinned, and no step has
a time limit.

Fix: the synthesis stage names each feed-through buffer after the wire bit
that it drives (``<wire>[<bit>]_feed``) and writes the netlist sorted by name
(``flow/synth.tcl``). Six syntheses of the fixed flow, two pairs in parallel
and one in each layout run's clean clone, gave the same netlist (sha256
883b3a98...).

Placement depends little on the thread count: global placement at six and
at eight threads wrote the same database byte for byte; after detailed
placement the two differed in one mirrored instance (HPWL 511,815.4 against
511,815.8 um), after the clock tree stage by one cell, and from there the
repairs and the router drew two layouts apart (the table of the two runs
below). The second run of this record therefore runs at eight threads. It
also puts the feed-through buffers in another order in the netlist file
(``NETLIST_ORDER=1``, ``scripts/shuffle_feed.py``, names kept), to see
whether the file order alone moves the layout. It does not: global
placement, detailed placement and the clock tree gave the same figures with
and without the reordering at eight threads. So the rebuild's layout moved
with the other change in its netlist, the buffers' numbers and with them the
names of the nets that they drive; that step was not measured on its own.
The fix removes both, since the names now come from the wires.

Cause 2: the scan-enable net was a chain of buffers at the slew limit
-----------------------------------------------------------------------

``scan_en`` reaches 13,094 SE pins. In route-08, ``repair_design`` at
placement had made of it a tree of 205 buffered nets, up to 20 buffers deep
(``BUFx16f`` and ``BUFx24``, RVT), each driving 29 to 83 SE pins over a
bounding box of up to 28.7 um wide or 43.9 um tall. The SE pins of ``live[1032]`` and
``live[1419]``, the rebuild's worst, sat in route-08 on one such net: 60 SE
pins on ``load_slew9451`` (``BUFx24``), a box of 17.6 x 15.5 um, 72 fF,
routed on M2 (15.6 um), M3 (28.1 um) and M4 (7.6 um), with 166 and 183 ps
of slew at FF. Route-08's worst tree net, ``net9559`` behind ``wire9573``
(``BUFx16f``, 48 SE pins over 12.4 x 43.9 um), was routed 30.9 um on M2,
53.8 um on M3 and 3.2 um on M4, and read 297.1 ps at FF, the block's worst
slew.

Why the 10% margin of placement did not hold: at placement the worst of these
nets read 166 ps, far inside 288 ps, so the repair left them. Routed, the
205 nets read on average 1.61 times their placement figure (``net9559`` 159
to 297 ps), because the placement estimate takes the average resistance of
M1 to M7 along a Steiner tree, and these nets ran mostly on the resistive M2
and M3 around the pins of their 29 to 83 loads. On route-08 the ECO then
repaired 19 nets whose routed slew was over its margin, timing the nets it
split without wires (EST-0027), and nothing read the slews again after the
ECO's routing. A layout that differed a little put 17 pins over the limit.

Fix: the detailed placement stage builds the enable's tree by placement
region before any repair (``flow/scan_enable.tcl``, doc/plan.rst, Scan
enable): at most 32 SE pins within a half perimeter of 24 um on a
``BUFx6f``, then at most 12 within 60 um, 8 within 120 um and 8 at any
distance. Global routing repairs slew and capacitance again after its setup
and hold repair, the ECO repairs them with 15% of margin, and ``make signoff``
reads the ECO's block at SS, TT and FF in both modes (``flow/electrical.tcl``)
and fails where the worst slew or capacitance keeps less than 5% of its
limit.

Cause 3: hold buffers ahead of setup-critical paths
---------------------------------------------------

The clock tree, global routing and ECO stages repaired hold with
``-allow_setup_violations``. OpenROAD's hold repair puts its buffer at a
driver on the short path, for that driver's loads whose hold slack is short;
with that option it does not weigh the setup slack of those loads. A scan flip-flop's QN drives both the next flip-flop's SI, a
short shift path that needs hold buffers, and functional logic. In route-08,
63 hold buffers drove an SI pin and other loads together, and 59 SI pins hung
behind a non-hold buffer that drove other loads too; ``hold12612``, for one,
drove ``gen_slicer[0].u_slicer.phase_stage8[7]/SI`` and an input of
``_120082_`` on a path with 10.1 ps of setup slack, behind ``hold13552``: two
hold buffers, 53 ps, on that path. The rebuild's two hold buffers at
``u_nco.loop_held[6]`` are the same pattern on the block's worst path.

Fix: hold repair keeps setup (``-setup_margin``, no
``-allow_setup_violations``) at the clock tree and global routing; the ECO
repairs hold first the same way, and only what is then still below zero may
take setup.

Margins
-------

The two builds of 1.0 ended 2 ps apart in setup and 3 ps in hold, and the
ECO's estimates moved by up to 4.1 ps of hold and 1.4 ps of setup once
routed. The ECO therefore repairs to 8 ps of setup and 9 ps of hold, so that
the routed block keeps at least 3 ps of each (doc/plan.rst, Timing ECO).

Results: route-09 and route-09-t8 on this machine
-------------------------------------------------

Both runs built 5629f8c from clean clones side by side; route-09 at six
threads, route-09-t8 at eight with ``NETLIST_ORDER=1``. Synthesis gave sha256
883b3a98... in route-09. Flow's own reports (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - route-09
     - route-09-t8
   * - Detailed placement HPWL
     - 511,815.4 um
     - 511,815.5 um
   * - Clock trees
     - -3.2 ps, -0.015 ns, hold +2.6 ps, 119,132 cells
     - -3.2 ps, -0.015 ns, +2.6 ps, 119,153 cells
   * - Global routing
     - -16.6 ps, -0.679 ns, hold -1.0 ps, 119,663
     - -20.5 ps, -1.114 ns, -1.0 ps, 119,682
   * - Detailed routing
     - +4.4 ps, hold -2.7 ps
     - -2.6 ps, -2.5 ps
   * - ECO round 1, routed
     - +7.3 ps, hold -0.2 ps
     - +5.7 ps, 0.0 ps
   * - ECO round 2, routed
     - +7.8 ps, hold +7.8 ps, 119,948 cells
     - +7.8 ps, +8.1 ps, 119,900 cells
   * - Sign-off (``--release``)
     - PASS, 29 checks: setup +7.846 ps SS, hold +7.816 ps FF, +15.7 SS;
       slew 0.2719 ns SS, 0.1875 FF; 104.2 mW; IR 1.58%
     - PASS, 29 checks: +7.798, +8.066, +15.4; slew 0.2746, 0.1972;
       104.3 mW; IR 1.58%

Own checks, both runs: SLVT 29.3% and 29.4%; outline and 54.0%
utilization met; every clock within 350 ps and 80 ps (core_clk 327.4/61.3
and 328.5/62.6 ps); lanes at most 24.6 ps; 13 chains shifted; reset; loop
21 cycles; electrical report 5% kept at every corner and mode; each must-fail
case rejected. ``make handoff``, ``check-models`` (36 arcs within 1 ps at SS,
FF, TT) and ``check-sdc`` passed on route-09 (``lane-table-route-09.rst``).

A first build of the same commit on another machine of this kind (its build
folder is gone with that machine) gave the same figures through the clock
tree stage and differed from global routing on (-16.6 ps, -0.895 ns; routed
+6.4 ps), and signed off at +8.3 ps setup and +7.7 ps hold; its eight-thread
twin at +8.6 and +7.0 ps. The cause of that difference in global routing at
one thread count is not found.
