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

The routed block above is the recovered block of run 10: lane 0 and its two
curve SRAMs in the north half, lane 1 in the south half, the metadata SRAM
in the north-west, pixels entering on the west edge and leaving on the
east.

## Status

**Release 1.0 is commit 521b6e0** (tag `release-1.0`). `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of that commit (run 11) ended
with exit 0: `SIGNOFF PASS taupo_dtm-base`, `SIGNOFF PASS
taupo_dtm-recovered` (the committed views held to the built ones among its
checks) and all ten own checks passed. `signoff run signoff/taupo_dtm.toml
--release` then gave `SIGNOFF PASS` for both variants, with nothing open and
the record check passing against `runs/signoff.csv`. The checkout reused
run 10's build folder, whose content stamps found every flow stage's inputs
unchanged, so the databases and GDS files signed off are run 10's; the
record in `runs/` gives the details.

Both variants of the block are **signed off** by run 10, `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit 824efbd with an empty
build folder and the default settings: `SIGNOFF PASS taupo_dtm-base` (28
checks passed) and `SIGNOFF PASS taupo_dtm-recovered` (29 checks passed,
the frozen table against the base database among them). All ten of the
project's own checks passed, each with its planted faults refused, and
`signoff/pending` is empty. `make` exited 2 in that run only because
`clock_report` was still listed as pending there while it passed; the row
is removed since.

Closed since run 09: the clock skew (39.6 ps at SS against the physical
plan's 60 ps, from 69.4 ps; one register had hung on a trunk net of the
clock tree a leaf stage early, and the clock tree stage now moves such
registers to a leaf buffer), and the leakage own check, which now runs
through `make signoff` and passes. The hand-off views (LEF abstract and
Liberty at SS, TT and FF) are committed under `views/`, and the recovered
variant's sign-off holds them to the ones it builds (`[[rebuilt]]`).

Open: nothing in the sign-off or the own checks. Weaknesses that stay are
listed below the table.

The figures below are from run 10 (commit 824efbd, `NUM_CORES=12`), and
run 11 on release 1.0 read them again unchanged.
`make ci` passed through `.ci/run` under `env -i` in a fresh clone of commit
744e86c in 17 min 16 s with the default split of 5 cores for the function
checks (2 min 8 s) and 10 for the flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS, func | 889 ps, WNS >= 0 | +20.1 ps recovered, +46.0 ps base, TNS 0 | run 10, sign-off |
| Setup at FF, and in shift mode | WNS >= 0 | met (shift +2,331 ps at SS) | run 10, sign-off |
| Hold at FF, func and shift | >= 0 | +3.9 ps recovered and base | run 10, sign-off |
| Clock-pin slew at TT | <= 60 ps | 39.7 ps worst | run 10, sign-off |
| Port registers against the mean arrival | within 5% of the period or 30 ps | 15.7 ps | run 10, sign-off |
| Clock net transitions, every pin | 90 ps at SS, 60 ps at TT (physical plan) | 53.5 ps, 50.1 ps | run 10, `clock_report.tcl` |
| Clock skew at the registers | 60 ps (physical plan) | 39.6 ps SS, 39.4 ps TT, 39.1 ps FF | run 10, `clock_report.tcl` |
| Routing | no DRC, LVS or router marker | DRC, LVS and routing pass | run 10, sign-off |
| Static IR drop | <= 2% per rail | 1.64% (11.5 mV), fed at the M8 crossings | run 10, sign-off |
| Power, workload at 889 ps | reported | 44.2 mW recovered, 45.3 mW base, at TT | run 10, sign-off |
| Leakage at TT, standard cells | reported | 0.1995 mW base, 0.0323 mW recovered (83.8% less) | run 10, `leakage.tcl` |
| Leakage at TT, SRAMs | reported | 0.6445 mW (typical view, estimate) | run 10, `leakage.tcl` |
| Vt mix, recovered | SLVT <= 28%, RVT >= 30% | SLVT 1.2%, RVT 83.1% (base 20.9%, 61.7%) | run 10, `vt_mix.tcl` |
| Scan | 8 chains, shift through each | all 8 shift (1,053 or 1,054 flops) | run 10, `make scan-shift` |
| Throughput | 2 pixels per cycle | 2.0 | bench `test=workload` |
| Latency | <= 24 cycles | 17 cycles | bench `test=workload` |
| Table rebuild | <= 20,000 cycles | 9,232 (13,993 worst-case builder count) | bench `test=workload` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches | sign-off coverage, in CI |
| Outline | about 1.6:1, 56% starting utilization, die <= 24,923 um2 | 198.936 x 125.280 um die (24,922.7 um2), 194.616 x 120.960 um core | run 10, floorplan |
| Size | about 83,000 synthesized cells, at most 100,000 | 82,980 synthesized, 88,301 placed and routed without fill | run 10, sign-off |

Known weaknesses: hold at FF has about 4 ps of margin. The gate-level
simulations have no delays. The SRAMs' leakage and every SRAM arc at SS and
FF rest on their typical-only view. An ECO that adds cells costs a second
detailed route (21 minutes in run 10, which added 33 hold buffers). The
clock tree is balanced on placement estimates, and between the estimate and
the routed block single branches move by up to about 25 ps against each
other (run 09's databases).

## RTL freeze

The RTL is frozen at commit afecf6b. Synthesis gives 82,981 standard cells
and five SRAMs, 10,602.4 um2 of cells and 1,861.4 um2 of SRAMs. At 56%
starting utilization and an aspect ratio of about 1.6, the die is
198.936 x 125.280 um and the core 194.616 x 120.960 um. These figures are
a fixed target from the freeze on, and a later RTL change needs a reason from
a report, a review finding or a failing test. The flow holds the frozen
outline (`CORE_SIZE`).

Changes after the freeze, each with its reason, are listed in section 14
of the specification: the divider's step count (commit 25f2e55, RTL check
of run 06), and in commit 8a77e87 the solver's step count as a register
beside its program word (RTL check of runs 07 and 08), the reset seen at
the first low sample of `core_rst_n` (review finding P1) and the reset of
the output flags (P2). With them synthesis gives 82,980 cells.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, KLayout with its Python module
(`$PYTHON_EXE`), Icarus Verilog, Verilator, GNU Make and Python 3.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run signoff/taupo_dtm.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement, spare cells and scan stitching, then the floorplan check and `signoff run --early` on the stitched database |
| `make signoff` | the whole flow to both GDS files, `signoff run signoff/taupo_dtm.toml` in full for `taupo_dtm-base` and `taupo_dtm-recovered` (`-D variant=...`), the project's own checks on the recovered block and the hand-off views |
| `make synth` | ORFS synthesis into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, global placement, spare cells, scan stitching, repair, detailed placement and reports |
| `make cts grt route eco final recover` | clock tree, global route, detailed route, ECO, fill (the base block) and the leakage recovery swap (the recovered block), each saving a database |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF and SDC of the recovered block, into `build/flow/views/`; the LEF abstract is also committed under `views/` |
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
- `doc/integration.rst`: what chip integration needs: pins, budgets, reset,
  supplies, layers, scan and the views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: bench runs, figures, mutants, coverage and the
  gate-level simulations.
- `views/`: the LEF abstract of the recovered block, generated by
  `flow/scripts/views.tcl` (`make views`), naming its generator and source
  stage in its first line. The Liberty models, netlists, SPEF and GDS are
  built by `make views` into `build/flow/views/` and are not committed.
- `runs/`: the table of runs, a record of each run that decided something,
  the layout pictures and report excerpts.
