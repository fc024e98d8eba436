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

![Placed block](runs/placed.png)

The placed block above is from run 03: lane 0 and its two curve SRAMs in
the north half, lane 1 in the south half, the metadata SRAM in the
north-west, pixels entering on the west edge and leaving on the east.

## Status

The design is **not signed off**. It has been taken through synthesis, scan
insertion and placement. Clock tree synthesis, routing, the ECO stage, GDS,
the full sign-off run and leakage recovery have not been run yet. The
figures below are measured on the RTL of commit afecf6b, in the runs named
in the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS, func, placed, ideal clock | 889 ps, WNS >= 0 | +62.2 ps WNS, 0.0 ps TNS | run 03, placement estimate |
| Hold at FF, placed, ideal clock | >= 0 | +0.2 ps | run 03, placement estimate |
| Throughput | 2 pixels per cycle | 2.0 | bench `test=workload` |
| Latency | <= 24 cycles | 17 cycles | bench `test=workload` |
| Table rebuild | <= 20,000 cycles | 9,232 (13,993 worst-case builder count) | bench `test=workload` |
| Outline | about 1.6:1, 56% starting utilization | 194.6 x 121.0 um core, 56.0% | run 03, floorplan |
| Size | about 50,000 cells | 87,352 cells placed (82,583 synthesized) | runs 01 and 03 |
| Vt mix | SLVT <= 28%, RVT >= 30% | SLVT 22.0%, RVT 60.4% | run 03, `vt_mix.tcl` |
| Static IR drop | <= 2% per rail | not run | |
| Leakage at TT, before and after recovery | reported | not run | |

Closed: the specification and model, the RTL at `NUM_WINDOWS = 2`, the
testbench (twelve runs, all passing), the mutation check (29 of 30 and 19 of
20 caught, the two survivors argued equivalent in
`doc/verification.rst`), the constraints for `func` and `shift`, and the
floorplan, power grid, scan and placement stages.

Open: the cell count is well above the planned 50,000 (runs/01), setup at
placement is slightly negative, and everything from the clock tree onwards is
not yet built, so `make signoff` does not exist yet and no sign-off figure
beyond the bench and mutants is claimed.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, GNU Make and
Python 3.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run signoff/taupo_dtm.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth` | ORFS synthesis into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair, detailed placement and reports |
| `make check-floorplan` | holds the placed block to the floorplan targets |
| `python3 tests/gen_cases.py` | regenerates the bench's stimulus and expected beats from the model |

`build/` is a scratch folder and is not committed. Each flow stage saves a
database and runs again only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with the packet format, the
  arithmetic, the pipeline, reset and budgets.
- `doc/interface.rst`: the behaviour at the ports.
- `doc/physical.rst`: floorplan, pin channels, power grid, clock and scan.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: bench runs, figures and mutants.
- `runs/`: the table of runs and a record of each run that decided
  something.
