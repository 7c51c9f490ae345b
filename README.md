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

The routed block of run route-08, with the registers coloured by unit: lanes
and history orange and brown, acquisition green, accumulator and
interpolators blue, slicers and detector purple, east pins red, register
bank and parameter tables yellow, macros dark grey. `runs/layout-route-08.png`
shows its GDS.

## Release 1.0

This is release 1.0 of vychegda-str, tagged `v1.0`. The design is **signed
off** by run route-08: `SIGNOFF PASS` from the sign-off command under its
release bars (`--release`), on the ECO's output, in both modes (`func` and
`shift`) at SS, TT and FF, with every own check within its target and
`signoff/pending` empty. doc/release-notes.rst lists what the release
contains, and doc/integration.rst is the guide for the receiver's top level.

Run route-08 built the block with `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of d67e94f and an empty `build/`, through synthesis,
placement, clock trees, routing, the final database, the scripted ECO and its
timing views, to the GDS of the ECO's output. The testbench, document and
hand-off commits up to 9231f0c were pulled into that checkout before the
sign-off step; none of them changes a file that a flow stage reads, so the
sign-off ran with the bench of 9231f0c on the layout that `make signoff`
gives at that commit. `make handoff` then built the views from the same
output. The commits after 9231f0c, up to the release commit, add the run's
records, the release documents and the default run name of the hand-off
files, and change nothing that a stage or the sign-off command reads. The RTL is frozen at the RTL of e54162f, and the outline at
181.116 x 235.440 um. runs/route-08.rst has the stages, the worst paths per
mode and corner, the own checks and the hand-off.

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output rate, 3.0 GS/s at 2.05 samples per symbol | at least 1,460 MBaud | 1,463.5 MBaud | bench `test=workload`, route-08 sign-off |
| Decision loop latency | at most 24 cycles | 21 cycles | bench and `scripts/loop_latency.py`, route-08 |
| Core clock, SS, 5% OCV, 3% uncertainty, extracted | 888.9 ps | worst setup slack +5.1 ps | route-08 sign-off |
| Hold, every mode and corner | 0 ps | worst +1.9 ps (FF), +21.8 ps at SS | route-08 sign-off |
| SLVT share of cells | at most 35% | 29.5% | route-08, `scripts/check_slvt.tcl` |
| Outline | 1.3 tall to wide, die at most 42,650 um2 | die 181.116 x 235.440 um (1.300), 42,642 um2 | route-08, `scripts/check_outline.tcl` and sign-off |
| Utilization | 54% | 53.9% | route-08, `scripts/check_outline.tcl` |
| Insertion delay and skew, every clock | 350 ps, 80 ps | core_clk 326.6 ps and 63.2 ps, lanes 81.1 to 92.5 ps and at most 50.4 ps, cfg_clk 67.8 ps | route-08, `scripts/check_clocks.tcl` |
| Lane clock minus data | within 60 ps | at most 20.9 ps (lane 2) | route-08, `runs/lane-table-route-08.rst` |
| Static IR drop per rail, SS | 2% | 1.58% (VDD), 1.56% (VSS) | route-08 sign-off |
| Power, SS, workload | | 104.4 mW (estimate) | route-08 sign-off |
| Cells | about 50,000 | 112,618 synthesized, 119,466 routed | route-08 |

Each figure names the run that made it; runs/README.rst has the table of runs
and the commits behind them. The power, the IR drop, every path through a
memory and the insertion of the trees that reach the memories rest on the
typical-only SRAM views and are estimates.

Closed in this release: the outline is frozen and held by the outline check;
a displaced header behind a missed header, the recovery after a lane FIFO
overflow and the shortest frame that the block follows are settled in the
specification and held by bench runs (doc/design_review.rst, V1 to V3);
the planned size is corrected from a count by unit (doc/plan.rst, Sizes); CI
takes 11 to 15 minutes; the hand-off views are built and checked.

Open:

- The block has 119,466 cells against the roughly 50,000 that the
  requirements expect. The count comes from the RTL as frozen, and no area
  recovery has been tried (doc/plan.rst, Sizes).
- The worst setup slack is +5.1 ps and the worst hold slack +1.9 ps at FF:
  met, with little margin.
- The flow's own timing views (`6_final_slow.lib`, `6_final_fast.lib` from
  `flow/finish.tcl`) are timed without the extracted wires, because that
  session extracts but does not read the parasitics back. They are not
  handed off; the hand-off uses the models of `flow/handoff.tcl`.
- OpenROAD's `write_timing_model` gave setup and hold arcs up to 19 ps
  optimistic at the `core_clk` pins against the block's own paths. The
  hand-off models take every clocked arc from the block's timing; the reset
  and scan-input setup arcs and the scan-output arcs keep the tool's values,
  and `check-models` takes the block's figures with the same procedure that
  sets the arcs.
- The abstract, the models and the stand-alone SDC have not been used in a
  top-level floorplan, router or timing run.
- Two places still repeat code: `scripts/unit_size.tcl` repeats the
  synthesis steps of `flow/synth.tcl`, which a stage reads and which was not
  split while the release run used it, and the setup of
  `scripts/check_sdc.tcl` and `scripts/handoff_sdc.tcl` has the same shape,
  as have two stimulus blocks of the `overflow` run in the testbench.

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
