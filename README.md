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

The placed block of run place-03, with the registers coloured by unit: lanes
and history orange and brown, acquisition green, accumulator and
interpolators blue, slicers and detector purple, east pins red, register
bank and parameter tables yellow, macros dark grey.

## Status

The design is **not signed off**. The RTL is complete and passes its
testbench (twelve runs); the flow runs through detailed placement, where
timing at the slow corner is within 7 ps of the 888.9 ps period. Clock trees
and global routing ran once (route-01); detailed routing, GDS and the full
sign-off run have not been completed yet. The block
has 112,628 cells against the 50,000 that the plan estimated; the decision
loop's arithmetic is the main cause (runs/place-01.rst).

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output rate, 3.0 GS/s at 2.05 samples per symbol | at least 1,460 MBaud | 1,463.5 MBaud | bench `test=workload`, 7dfb484 |
| Decision loop latency | at most 24 cycles | 21 cycles | bench `test=phase` and `scripts/loop_latency.py`, 7dfb484 |
| Core clock, SS, 5% OCV, 3% uncertainty, placed | 888.9 ps | worst slack -6.7 ps, TNS -77 ps | place-03 |
| SLVT share of cells | at most 35% | 25.8% | place-03 |
| Outline | 1.3 tall to wide | core 183.0 x 238.4 um, die 185.2 x 240.6 um (1.299) | place-03 |
| Utilization | 54% | 49% placed, before the clock tree and repair growth | place-03 |
| Insertion delay and skew, every clock | 350 ps, 80 ps | core_clk 401 ps with estimated wires, lanes and cfg_clk within | route-01 (place-01's netlist) |
| Lane clock minus data | within 60 ps | no clock tree yet | |
| Static IR drop per rail | 2% | not run yet | |
| Cells | about 50,000 | 112,628 | place-03 |

Each figure names the run or commit that made it; runs/README.rst has the
table of runs. What is open stands in signoff/pending.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file; `vychegda_pkg.sv` holds the sizes |
| `tb/` | The top-level testbench and the macro simulation models |
| `model/` | The bit-exact reference model (Python) |
| `tests/` | Unit testbenches, model tests, test inputs in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis, floorplan, placement scripts and their settings |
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
lock, the design description and the testbench (with mutants), the flow
through global placement with its floorplan check, and the sign-off command's
early check on the placed database. It takes about an hour on 15 cores; the
timing-driven global placement is about half of that.

`make place` builds the placed database in `build/flow/`. Each stage keeps a
database and is redone only when the content of its inputs changes.
