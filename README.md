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

The routed block of run route-05, with the registers coloured by unit: lanes
and history orange and brown, acquisition green, accumulator and
interpolators blue, slicers and detector purple, east pins red, register
bank and parameter tables yellow, macros dark grey. `runs/layout-route-05.png`
shows its routing on M2 to M7.

## Status

The design is **not signed off**. The RTL is frozen at the RTL of e54162f:
later RTL changes need a reason from a report, a review or a failing test.
The testbench passes its twelve runs on the RTL and on both netlists, with
95.5% of lines and 92.2% of branches covered and 27 of 30 mutants caught.

Run route-05 built the block from a clean clone with `make signoff`, on the
54% floorplan, to a routed final database and its GDS; its scripted ECO stage
then stopped in detailed routing (`DRT-1231`, a pin without access point),
so `make signoff` did not reach the sign-off command. The whole sign-off ran
on route-05's final database before the ECO, in both modes at SS, TT and FF:
`SIGNOFF FAIL`, 25 checks passed. Routing, DRC, LVS, IR drop and clock slew
pass; setup misses by 21.7 ps at 34 endpoints, and one scan input's hold
by 3.9 ps at SS. Each miss stands in `signoff/pending` with its figure.
runs/route-05.rst has the run, the ECO's four attempts and what is open.

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output rate, 3.0 GS/s at 2.05 samples per symbol | at least 1,460 MBaud | 1,463.5 MBaud | bench `test=workload`, route-05 sign-off |
| Decision loop latency | at most 24 cycles | 21 cycles | bench and `scripts/loop_latency.py`, route-05 |
| Core clock, SS, 5% OCV, 3% uncertainty, extracted | 888.9 ps | worst setup slack -21.7 ps, 34 endpoints | route-05 sign-off, before the ECO |
| Hold, every mode and corner | 0 ps | -3.9 ps at one scan input at SS in `func` and `shift`; TT and FF met | route-05 sign-off, before the ECO |
| SLVT share of cells | at most 35% | 29.7% | route-05, `scripts/check_slvt.tcl` |
| Outline | 1.3 tall to wide | die 181.116 x 235.440 um (1.300) | route-05, `scripts/check_outline.tcl` |
| Utilization | 54% | 53.9% | route-05, `scripts/check_outline.tcl` |
| Insertion delay and skew, every clock | 350 ps, 80 ps | core_clk 302.8 ps and 53.5 ps, lanes 83.7 to 93.4 ps and at most 47.4 ps, cfg_clk 67.8 ps | route-05, `scripts/check_clocks.tcl` |
| Lane clock minus data | within 60 ps | at most 23.8 ps (lane 2) | route-05, `runs/lane-table-route-05.rst` |
| Static IR drop per rail, SS | 2% | 1.58% (VDD), 1.56% (VSS) | route-05 sign-off |
| Power, SS, workload | | 103.4 mW | route-05 sign-off |
| Cells | about 50,000 | 112,618 synthesized, 119,421 routed | route-05 |

Each figure names the run that made it; runs/README.rst has the table of runs
and the commits behind them.

Open:

- The ECO stage stops on route-05 at one scan enable pin that the router
  finds no access point for, even with every unchanged cell locked and the
  wires around the pin taken off; routing again in the same session left 272
  violations. Its clock buffers took the setup estimate from -21.7 to
  +0.4 ps before routing; no routed ECO result exists for route-05.
- The timing views (`6_final_slow.lib`, `6_final_fast.lib`) are written from
  the final database before the ECO, not from the ECO's output.
- CI takes about 47 minutes against the 20 minutes aimed at.

Weaknesses that a probe found and that no test holds yet:

- With the displaced PLS header of the `corrupt` run turned the other way
  (towards -1 + j on the QPSK frame that follows a missed header), the code
  still decoded, but header symbols 1 to 6 showed error vectors of 0.21 to
  0.26 against the bench's 0.2. The cause has not been found; the bench keeps
  the direction that passes.
- Mutants 15, 20 and 27 survive: one branch's fraction bit, a FIFO write
  enable stuck at 1 while full or in reset, and one bit of the search period
  (2^-17 sample). The bar of 26 of 30 is met.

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
| `doc/` | Specification, interface, design review |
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
the placed database. It takes about an hour on 15 cores; the timing-driven
global placement is about half of that.

`make final` builds the routed database and the GDS in `build/flow/`, and
`make signoff` goes on through the scripted ECO stage, then runs the sign-off
command on the result and the project's own checks (`scripts/checks.mk`). It
takes about four hours on 15 cores; on route-05 it stopped in the ECO stage. Each stage keeps a database and is redone only when
the content of its inputs changes.
