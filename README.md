# vychegda-str

vychegda-str is the parallel symbol timing recovery block of a wideband
DVB-S2X receiver. Four source-synchronous lanes bring 3.0 GS/s of
matched-filtered samples; the block interpolates up to two symbols per core
cycle at the recovered symbol instants, decides them in a decision-directed
Mueller-Muller loop, finds and decodes every frame header ahead of the
interpolators, and hands the symbols east to the carrier-recovery neighbor,
tagged with slot, pilot and PLS code. It is one flat ASAP7 block at 1.125 GHz
with ten SRAM macros, built from SystemVerilog to layout with the project's own
Yosys and OpenROAD Tcl flow driven by make.

![placed layout](runs/layout.png)

The routed block of run route-09, with the registers coloured by unit: lanes
and history orange and brown, acquisition green, accumulator and
interpolators blue, slicers and detector purple, east pins red, register
bank and parameter tables yellow, macros dark grey. `runs/layout-route-09.png`
shows its GDS.

## Release 1.0.1

Releases are named by commit. Release 1.0.1 is commit the commit that carries this README (code of 5629f8c); release
1.0 is commit c385ea3 (the checkout in which 1.0 landed holds no tag, so a
`v1.0` tag is only an extra name where one exists). The design is **signed
off** by run route-09: `SIGNOFF PASS` from the sign-off command under its
release bars (`--release`), on the ECO's output, in both modes (`func` and
`shift`) at SS, TT and FF, with every own check within its target and
`signoff/pending` empty. Run route-09-t8, a second layout of the same
checkout, passed as well. doc/release-notes.rst lists what the release
contains and what 1.0.1 changes, and doc/integration.rst is the guide for
the receiver's top level.

Why 1.0.1: release 1.0 did not rebuild to `SIGNOFF PASS`. Built again with
`make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` from a clean checkout
of c385ea3 on a second machine of the same kind, it placed differently from
route-08 and failed the electrical check: 17 SE pins of the correlator's
`live` buffer at 0.333 ns of slew at FF, against 0.32. runs/route-09.rst
gives that rebuild stage by stage as the run before, and the causes found:

- Synthesis gave a different netlist from run to run with the same inputs:
  Yosys's `insbuf` numbered the feed-through buffers in a varying order (a
  third synthesis of c385ea3 here gave a third netlist, differing from
  route-08's in those buffers alone). The cell order, and so every layout
  after it, followed. The project read no order from the file system, the
  environment or the machine, and every OpenROAD stage runs at a pinned
  thread count.
- `scan_en` was a chain of about 200 large buffers built by `repair_design`,
  each driving 29 to 83 SE pins over up to 44 um. Routed on M2 and M3, its
  nets read 1.6 times their placement slew (166 ps at placement, 0.297 ns
  routed on route-08), so the 10% margin of placement did not hold.
- Hold repair was allowed to take setup, and put hold buffers for scan shift
  paths on drivers that setup-critical paths share: the rebuild's worst path
  began with two of them (63.5 ps).

What 1.0.1 changes, in the flow only (the RTL of e54162f, the constraints
and the testbench are those of 1.0):

- synthesis names each feed-through buffer after its wire and writes the
  netlist sorted; six syntheses gave the same netlist;
- detailed placement builds the scan-enable tree by region
  (`flow/scan_enable.tcl`, doc/plan.rst, Scan enable); global routing
  repairs slew again after its timing repair, the ECO with 15% of margin;
- hold repair keeps setup at every stage;
- the ECO repairs to 8 ps of setup and 9 ps of hold, and runs a second
  round from its routed output when the routed block keeps less than 3 ps
  of either (doc/plan.rst, Margins);
- `make signoff` reads the routed block at SS, TT and FF in both modes and
  fails where a worst slew or capacitance keeps less than 5% of its limit
  (`flow/electrical.tcl`);
- `THREADS` pins the OpenROAD thread count per run (6 by default) and is
  stamped, and `NETLIST_ORDER` puts the feed-through buffers in another
  order in the netlist file, a check that the file order alone does not
  move the layout.

Run route-09 built 5629f8c with `make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` from a clean clone and an empty `build/` (six threads, 2 h 48 min to the ECO's views, two ECO rounds); `make handoff`, `check-models` and `check-sdc` and their must-fail cases passed on its output. Run route-09-t8 built the same checkout at eight threads with `NETLIST_ORDER=1` side by side, and also gave `SIGNOFF PASS`. The commits after 5629f8c change only documents, records, the hand-off run name and a comment in `scripts/shuffle_feed.py`. runs/route-09.rst has both runs stage by stage.

| Target (requirements) | Limit | route-09 | route-09-t8 |
| --- | --- | --- | --- |
| Output rate | at least 1,460 MBaud | 1,463.5 MBaud | 1,463.5 MBaud |
| Decision loop latency | at most 24 cycles | 21 cycles | 21 cycles |
| Setup, SS (sign-off) | 0 ps, 3 ps kept | +7.8 ps | +7.8 ps |
| Hold, FF (sign-off) | 0 ps, 3 ps kept | +7.8 ps (SS +15.7) | +8.1 ps (SS +15.4) |
| Worst slew, SS / FF (sign-off) | 0.32 ns, 5% kept | 0.272 / 0.188 ns | 0.275 / 0.197 ns |
| SLVT share | at most 35% | 29.3% | 29.4% |
| Outline, utilization | 181.116 x 235.440 um, 54% | met, 54.0% | met, 54.0% |
| core_clk insertion / skew | 350 / 80 ps | 327.4 / 61.3 ps | 328.5 / 62.6 ps |
| Lane clocks insertion / skew | 350 / 80 ps | 83.3 to 96.8 / at most 49.9 ps | 82.9 to 97.5 / at most 50.4 ps |
| Lane clock minus data | within 60 ps | at most 24.6 ps | at most 24.6 ps |
| IR drop, SS | 2% | 1.58% / 1.56% | 1.58% / 1.56% |
| Power, SS, workload | | 104.2 mW (estimate) | 104.3 mW (estimate) |
| Cells | about 50,000 | 119,948 routed | 119,900 routed |

Each figure names the run that made it; runs/README.rst has the table of runs
and the commits behind them. The power, the IR drop, every path through a
memory and the insertion of the trees that reach the memories rest on the
typical-only SRAM views and are estimates.

Closed in this release: a clean checkout rebuilds the same netlist; the
scan-enable slew keeps 15% (0.272 ns of 0.32 at SS, route-09) of its limit; hold repair no longer sits
on setup-critical paths; the flow reports slew and capacitance at every
corner and mode and holds a 5% margin; the routed block keeps at least 7.8 ps of setup and hold
on two layouts. Closed in 1.0: the outline is frozen and held by the outline
check; a displaced header behind a missed header, the recovery after a lane
FIFO overflow and the shortest frame that the block follows are settled in
the specification and held by bench runs (doc/design_review.rst, V1 to V3);
the planned size is corrected from a count by unit (doc/plan.rst, Sizes); the
hand-off views are built and checked.

Open:

- The block has 119,948 cells against the roughly 50,000 that the requirements expect; no area recovery has been tried (doc/plan.rst, Sizes).
- The same commit at the same thread count did not give the same layout on two machines: a first build of 5629f8c on another machine of this kind matched route-09 through the clock tree stage (CTS -3.2 ps, 119,132 cells) and differed from global routing on (TNS -0.895 against -0.679 ns). The cause is not found; both builds passed sign-off (+8.3 / +7.7 ps there). runs/route-09.rst gives the figures.
- The ECO's first round misses the 3 ps hold margin on nets that its slew repair splits (route-09: -0.2 ps after round 1), so a second round (about 30 minutes) is needed.
- `u_nco.loop_held` is launched about 64 ps later than `u_nco.base` captures (route-08); that negative skew on the worst loop is not addressed.
- The flow's own views from `flow/finish.tcl` are timed without extracted wires and are not handed off; write_timing_model's arcs are replaced by the block's figures; the views have not been used in a top-level run.
- `scripts/unit_size.tcl` repeats synthesis steps; `check_sdc.tcl` and `handoff_sdc.tcl` share setup code.
- Control mutants 98, 100, 102, 105 and 108 survive (75%, limit 70%).

Weaknesses that a probe found and that no test holds yet:

- A lane clock that stops outside its reset for fewer groups than the lane
  FIFOs hold is not seen until the next dwell start, because the word count
  counts the lane's own cycles: the lanes stay misaligned until then. The
  specification forbids such a stop; no bench run holds it.
- The `overflow` run catches the lane FIFO write enable stuck at 1 (mutant
  20) in the episode whose dwell start is the last word dropped before the
  flush, one of three episodes at 32, 33 and 34 groups after the stop. With
  the episodes moved by one or two groups, the mutant was still caught, but
  an episode whose dwell start the FIFOs then keep failed on the RTL too, so
  a change of fill latency fails the run instead of losing the catch
  silently. No stimulus was found that catches the
  mutant at every fill offset with the RTL passing, because a kept dwell
  start delays lanes 0, 1 and 3 by the same 31 cycles that the mutant costs
  lane 1.
- A frame found again behind a missed header is placed up to 1/8 symbol off
  by the four-branch search, as specified, so the bench judges its decisions
  and error vectors only from 180 symbols after its first symbol, as after a
  dwell start (runs/bench-corrupt-turned.rst). In the `corrupt` run this
  leaves 116 undisplaced symbols of each QPSK frame unjudged, and nothing
  tighter holds them. A header more than 1/8 symbol off, which two plateau
  edges moving the same way would give, was not seen and no run holds it.
- The aligner starting on two different dwells, which a derivation gives
  and one local experiment showed (the error found within 44 groups and
  nothing output), is not held by a bench run.
- Mutants 98, 100, 102, 105 and 108 of the control draw survive, and the bar
  of 14 of 20 is met. The sign-off command's proofs of them did not finish,
  so none is proved equivalent. The reasons below come from following each
  changed signal to every register that reads it.

  Mutant 98 holds `delta_valid` at 1 as the load condition of `header_pos` in
  `trial_correlator`. `header_pos` then follows `base_position + delta` in
  every cycle. It differs from the design's value only in the cycle in which
  `delta_valid` is high (new `base_position`, old `delta`) and after a
  candidate that a stop, dwell start, search or lost window cancels before
  `delta_valid`. It has two readers. `rewind_position` loads it on
  `found_ready`, one cycle after `delta_valid`, when both values agree.
  `frame_ctrl` copies it into a frame entry on `decode_accept`, which needs
  `decode_pending`, and that is set by `header_found` after the candidate's
  rewind. No new candidate opens before the decode ends. In track the header
  decision waits for `format_valid`, which the rewind clears and which is set
  again only while no decode is pending. Every way back to search clears
  `decode_pending` (dwell start, `corr_search`, `corr_lost`, halt), except a
  missed header, and that needs `format_valid` or a symbol count of 131,071.

  Mutant 100 drops `!rst_n` from the clear of `confirming`, `count_now`,
  `pair_done` and `pair_ready` in `trial_correlator`. The same clear takes
  `stop`, which is `corr_stop` of `frame_ctrl`, and the same reset sets
  `corr_stop` at its first edge. A core reset that acts covers at least one
  edge (two through the reset synchronizer), so `stop` clears the four
  registers at the next edge and is still high in the first cycle after the
  reset. Until then every register that reads them is in reset or cleared
  by `stop` as well.
  `set_magnitude` is loaded again at every `pair_done`, before the
  `pair_ready` that uses it, and the pair counts that the mutant may step in
  that edge are cleared at the next rewind before they are used.

  Mutant 102 ties `state.kind == KIND_HEADER` to 0 in the second symbol step
  of `timing_nco` (`state_two`), so `slots` is no longer cleared at the end of
  a header. `state.kind` is `KIND_HEADER` only after a reset or a frame start,
  which both set `slots` to 0, and apart from that clear `advance` changes
  `slots` only at the end of a data slot. `slots` is therefore already 0
  wherever the clear acts, and the mutant is equivalent.

  Mutant 105 loads `quadrant_last` of branch 1 at every edge of its clock
  instead of only with `symbol_valid`. Between two symbols the branch
  recomputes the last one from the held window, so the loaded quadrant can
  differ only when `offset[1]` changes in the gap (a trial period change) or
  when the branch clock starts again after gating. After gating, the stale
  differential falls on the first symbol after the gate opens (symbol L - 4),
  before the earliest differential (symbol L - 1) of the header decision on
  symbols L + 24 to L + 26. A trial period change moves branch 1 by a quarter
  of the change. The loop's estimate moves it by 2^-12 sample at a time,
  which changes the six-bit fraction of a branch symbol in about one case in
  64, and a `PERIOD_NOMINAL` write within 2.05 to 3.0 samples moves it by at
  most 0.24 sample. Header symbols at the best phase are decided at least
  21.8 degrees from the axes of their set and keep their quadrant. A header
  symbol on a branch away from the best phase, or a data symbol, can change,
  but only if the change falls between two symbols of the SOF that is being
  decided. With `PERIOD_NOMINAL` written during the first search of the
  `codes` run (245 cases, written at groups 0 to 34, with values from 1.95 to
  2.10 samples, from a right or a wrong start value), the east outputs of the
  mutant were equal to the design's in every cycle. No test holds this
  mutant. A test would need a large period change inside a decided SOF, and
  its expected header position would need a search model that knows the
  cycle of the change, which the bench cannot see.

  Mutant 108 makes `buffer_held` in `sample_history` toggle in every cycle
  without a new group instead of holding at 1, so the read window cannot take
  a word from the write buffer in every second such cycle and reads it from
  its bank a cycle or two later. A read of a word that is still buffered is
  stopped by `bank_busy`, because a buffered word waits at most two cycles.
  The later word does not delay a symbol, because the lag test compares with
  the write pointer of two cycles before, so the symbol that needs the word
  is not due yet, even with `LAG_MIN` at 0. The `regs` run outputs a dwell
  with `LAG_MIN` at 0, which reaches this path of the read window. All twelve
  runs with `LAG_MIN` at 0 gave the same east outputs and messages for the
  mutant as for the design, cycle by cycle. The `regs` run with this dwell
  passes on the RTL and, in route-08's sign-off, on both netlists.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file; `vychegda_pkg.sv` holds the sizes |
| `tb/` | The top-level testbench and the macro simulation models |
| `model/` | The bit-exact reference model (Python) |
| `tests/` | Unit testbenches, model tests, test inputs in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | The flow scripts from synthesis to the final database and the ECO, and their settings |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration and its locked limits |
| `doc/` | Specification, interface, design review, integration guide, release notes |
| `runs/` | Run records, report excerpts and the layout picture |

## Tools

The project needs these tools, installed on the machine: `signoff` (the
sign-off command, which judges every check), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command is:

    make ci

It runs the model tests, the unit testbenches, the sign-off command on the
lock, the design description and the testbench (with coverage and mutants),
the four-state reset and loop latency checks, the flow through global
placement with its floorplan check, and the sign-off command's early check on
the placed database. On a clean clone with an empty `HOME` it passed in 11
minutes on 15 cores (2b5d073, machine otherwise idle), and in 15 minutes
while a layout run used six of the cores (a9773d6).

CI places the block without timing weights (`PLACE_TIMING_DRIVEN=0`, which
`make ci` sets and the placement stamp records), so that global placement
takes about 3 minutes instead of about 31. CI therefore does not exercise the
timing-driven placement of the layout flow: its virtual repair and net
weighting, and the slack that they reach. The floorplan, the scan chains, the
constraints and the early check run on the same netlist and floorplan as in
the layout flow, but on a placement that differs from it. `make signoff` and
`make place` always place with timing weights.

`make final` builds the routed database and the GDS in `build/flow/`, and
`make signoff` goes on through the scripted ECO stage, then runs the sign-off
command on the result and the project's own checks (`scripts/checks.mk`);
`SIGNOFF_FLAGS=--release` applies the release bars. On route-08 the flow
took 2 hours 27 minutes on 15 cores and the sign-off command 27 minutes with
eight jobs. Each stage keeps a database and is redone only when
the content of its inputs changes.

`make handoff` writes the views for the receiver's top level into
`build/handoff/` from the ECO's output: GDS, abstract LEF, timing models at
SS, FF and TT, netlist, SPEF, stand-alone SDC for both modes at SS and FF,
the lane table, the scan chain order and the pin map. `HANDOFF_FROM` can
point it at another build's `eco` folder, which it only reads.
`make check-models` and `make check-sdc` compare the models and the
stand-alone SDC with the block's own timing, and `check-models-fails` and
`check-sdc-fails` show each check rejecting a shifted arc or delay. On
route-08 the views and the four checks took 27 minutes
(`runs/route-08.rst`, `runs/handoff-route-07.rst`). doc/integration.rst is the guide for the top
level.
