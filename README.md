# Taupo-DTM

Taupo-DTM is the SMPTE ST 2094-40 dynamic tone-mapping block of a TV
processor's display pipe. It takes two pixels of 16-bit linear RGB per cycle
on AXI4-Stream from the EOTF stage, maps each pixel's maxRGB through up to
two per-frame tone curves blended by elliptical window weights, applies one
saturation-weighted gain to all three channels, and passes two pixels per
cycle on to panel processing. Curves and window geometry come from in-band
configuration packets. The block is one flat ASAP7 hard macro, `taupo_dtm`,
clocked by `core_clk` at 1.125 GHz (889 ps), with five SRAMs
(`NUM_WINDOWS = 2`).

![Routed block](runs/routed.png)

The routed block above is from run 05: lane 0 and its two curve SRAMs in
the north half, lane 1 in the south half, the metadata SRAM in the
north-west, pixels entering on the west edge and leaving on the east.

## Status

STATUS_TEXT

| Target | Specification | Measured | Run |
|---|---|---|---|
STATUS_TABLE

## RTL freeze

The RTL is frozen at commit afecf6b. Synthesis gives 82,981 standard cells
and five SRAMs, 10,602.4 um2 of cells and 1,861.4 um2 of SRAMs. At 56%
starting utilization and an aspect ratio of about 1.6, the die is
198.936 x 125.280 um and the core 194.616 x 120.960 um. These figures are
a fixed target from the freeze on, and a later RTL change needs a reason from
a report, a review finding or a failing test.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, KLayout with its Python module
(`$PYTHON_EXE`), Icarus Verilog, Verilator, GNU Make and Python 3.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run signoff/taupo_dtm.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | the whole flow to GDS, the project's own checks, then `signoff run signoff/taupo_dtm.toml` in full |
| `make synth` | ORFS synthesis into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair, detailed placement and reports |
| `make cts grt route eco final` | clock tree, global route, detailed route, ECO, leakage recovery and fill, each saving a database |
| `make own-checks` | floorplan, Vt mix, leakage, clock skew, IR feed points, scan shift and reset simulations, each with its planted fault where it has one |
| `python3 tests/gen_cases.py` | regenerates the bench's stimulus and expected beats from the model |

`build/` is a scratch folder and is not committed. Each flow stage saves a
database and runs again only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with the packet format, the
  arithmetic, the pipeline, reset, budgets and the RTL freeze.
- `doc/interface.rst`: the behaviour at the ports.
- `doc/physical.rst`: floorplan, pin channels, power grid, clock, scan, flow
  and sign-off.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: bench runs, figures, mutants, coverage and the
  gate-level simulations.
- `runs/`: the table of runs, a record of each run that decided something,
  the layout pictures and report excerpts.
