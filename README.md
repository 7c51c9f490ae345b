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

## Status

The design is **not signed off**. The RTL is complete and passes its
testbench; the flow runs through placement. Clock trees, routing, GDS and the
full sign-off run have not been done yet.

| Target (requirements) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output rate, 3.0 GS/s at 2.05 samples per symbol | at least 1,460 MBaud | 1,463.5 MBaud | bench `test=workload` |
| Decision loop latency | at most 24 cycles | see runs/ | bench `test=phase` |
| Core clock at SS, 5% OCV, 3% uncertainty | 888.9 ps | see runs/ | placement |
| SLVT share of cells | at most 35% | not measured yet | |
| Insertion delay and skew, every clock | 350 ps, 80 ps | no clock tree yet | |
| Lane clock minus data | within 60 ps | no clock tree yet | |
| Outline and utilization | 1.3 aspect, 54% | see runs/ | floorplan |
| Static IR drop per rail | 2% | not run yet | |

Each figure names the run that made it; runs/README.rst has the table of runs
and the commit of each.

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
early check on the placed database.

`make place` builds the placed database in `build/flow/`. Each stage keeps a
database and is redone only when the content of its inputs changes.
