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

The routed block of run route-11-t8, with the registers coloured by unit:
lanes and history orange and brown, acquisition green, accumulator and
interpolators blue, slicers and detector purple, east pins red, register
bank and parameter tables yellow, macros dark grey.
`runs/layout-route-11-t8.png` shows its GDS.

## Release 1.1

Release 1.1 is the commit that carries this README. It mends five defects of
the RTL of release 1.0.1 (32ee50c), each held now by a bench run that fails
on that RTL, and corrects the specification and the interface where they
were false or silent. The flow, the constraints and the outline are those of
1.0.1; the default thread count is now eight, that of the release run.
doc/release-notes.rst lists the changes, and doc/integration.rst is the
guide for the receiver's top level.

**The block is not signed off.** Its synthesized netlist has 113,611 cells,
105,689 as the sign-off command's size check counts them (buffers and ties
aside), against the 50,000 that the requirements plan; the check allows 1.5
times that, 75,000. The size row stands in `signoff/pending`, so the sign-off
command ends in `SIGNOFF OPEN`, and under the release bars, where nothing may
be open, in `SIGNOFF FAIL` on size alone. No area recovery has been tried
(doc/plan.rst, Sizes). Every other check of the command passed on the layout
below.

The layout is run route-11-t8 (runs/route-11.rst): a clean clone of d3a4b70,
whose RTL, flow and constraints are those of this commit, built from an
empty `build/` at eight threads with `make signoff THREADS=8 SIGNOFF_JOBS=8`.
The sign-off command refuses `--record` together with `--release`, so it ran
on the ECO output first with `--record`, which wrote `runs/signoff.csv` and
ended `SIGNOFF OPEN` (27 passed, size open), and then, from a checkout of
the commit with that record, in `make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`, which ended `SIGNOFF FAIL` with 28 passed and size
the only failure. The project's own checks that `make signoff` runs after the
command passed, and each rejected its bad input. The layout is a whole new run of
the flow, its ECO stage included: the ECO scripts in the tree
(`flow/eco.tcl`, `flow/eco_route.tcl`, `flow/useful_skew.tcl`) are all part of
that flow, and no script or patch of an earlier ECO is left outside it.

| Target (requirements) | Limit | route-11-t8 |
| --- | --- | --- |
| Output rate | at least 1,460 MBaud | 1,463.5 MBaud (bench, RTL) |
| Decision loop latency | at most 24 cycles | 21 cycles |
| Setup, SS | 0 ps, 3 ps kept | +7.6 ps |
| Hold, FF | 0 ps, 3 ps kept | +2.0 ps (**3 ps not kept**; +12.9 ps at SS) |
| Worst slew, SS / FF | 0.32 ns, 5% kept | 0.281 / 0.179 ns |
| SLVT share | at most 35% | 28.4% |
| Outline, utilization | 181.116 x 235.440 um, 54% | met, 54.2% |
| core_clk insertion / skew | 350 / 80 ps | 313.2 / 59.0 ps |
| Lane clocks insertion / skew | 350 / 80 ps | at most 91.2 / 47.5 ps |
| Lane clock minus data | within 60 ps | at most 20.9 ps |
| IR drop, SS | 2% | 1.58% |
| Power, SS, workload | | 104.0 mW |
| Cells | about 50,000 | 113,611 synthesized (size check: 105,689 against at most 75,000), 120,736 routed: **not met** |

Each figure names the run that made it; runs/README.rst has the table of runs
and the commits behind them. The power, the IR drop, every path through a
memory and the insertion of the trees that reach the memories rest on the
typical-only SRAM views and are estimates.

Closed in this release: 256APSK and 128APSK are followed from a found header
as far off as the four-branch search places one, 1/4 symbol (specification,
Header decision), in the reference model's loop table, and from 0.116 symbol
off in bench run `rst_cfg`; a restarted frame starts
from `PERIOD_NOMINAL` with its own errors only; a history overrun inside a
frame no longer stops the block, and `LAG_MIN` is held to the 3,968 samples
that the history serves; each frame is decided on its own table entry; a
`TABLE_WRITE` held over a core reset writes the entry set up before it.

Open:

- The size: 113,611 synthesized cells against 50,000 planned (above).
- The routed block keeps +2.0 ps of hold at FF on the parameter tables' write data pins (`ram_wdata` to `wd_in` of the 256x128 macros), less than the 3 ps that the ECO aims to keep after its two rounds (runs/route-11.rst).
- The same commit at the same thread count gave different layouts on two machines from global routing on (route-09, and route-11 against route-10; cause not found).
- The ECO's detailed routing needs about 19 GB; route-11's second round was killed for memory beside another run's sign-off, so a layout run and a sign-off run must not share this 48 GB machine during the ECO.
- `u_nco.loop_held` is launched about 64 ps later than `u_nco.base` captures (route-08); that negative skew on the worst loop is not addressed.
- The flow's own views from `flow/finish.tcl` are timed without extracted wires and are not handed off; write_timing_model's arcs are replaced by the block's figures; the views have not been used in a top-level run.
- The testbench's new parts repeat lines of older tasks (`duplicates --change --base 32ee50c`: 24 runs between `tb/vychegda_str_tb.sv` lines 3744-3758 and 2748-2757 and others), and two unit benches repeat their own cases; they were not merged.
- `scripts/unit_size.tcl` repeats synthesis steps; `check_sdc.tcl` and `handoff_sdc.tcl` share setup code.
- Control mutants 98, 100, 102, 105 and 108 survive (15 of 20, 75%, limit 70%); the reasoning for each is below.
- The history overrun inside a frame is reached at the top level only by a loop period far outside 2.05 to 2.6 samples per symbol (run `regs`), and its recovery by a lane error or by `ENABLE` low after a real overrun is not run; the frame end is held by the `timing_nco` unit test.
- The bench's rule for frames queued at a dwell end follows the specification, but no run has such a frame or a restart near a dwell end.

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
- A frame found again behind a missed header is placed up to 1/4 symbol off
  by the four-branch search (specification, Header decision), so the bench
  judges its decisions and error vectors only from 180 symbols after its
  first symbol, as after a dwell start (runs/bench-corrupt-turned.rst). In
  the `corrupt` run this leaves 116 undisplaced symbols of each QPSK frame
  unjudged, and nothing tighter holds them. No bench run sets a header at
  that bound; the pull-in from there is held by the reference model's loop
  table alone.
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
minutes on 15 cores (2b5d073, machine otherwise idle), in 21 minutes
while a layout run used six of the cores (75347ce), and in 18 minutes beside
a sign-off run with eight jobs (105f76f).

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
`SIGNOFF_FLAGS=--release` applies the release bars, which compare the run's
main figures with `runs/signoff.csv`; a run with `SIGNOFF_FLAGS=--record`,
without the release bars, renews that file, and the command refuses the two
together. On route-11-t8 the flow took 2 hours 21 minutes at eight threads on
15 cores, beside route-11 at six, and the sign-off command 29 minutes with eight jobs
(runs/route-11.rst). Each stage keeps a database and is redone only when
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
