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

**Release 1.0.1 is commit 41f08cc** (tag `release-1.0.1`). `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of that commit, with `build/`
linked to a new, empty folder and the default settings (run 13, 2 h 18 min),
ended with exit 0: `SIGNOFF PASS taupo_dtm-base` (28 checks passed),
`SIGNOFF PASS taupo_dtm-recovered` (30 passed, the committed LEF abstract
held to the one just built among them), all ten own checks passed with
their planted faults refused, and `signoff/pending` is empty.
`signoff run signoff/taupo_dtm.toml --release` then gave `SIGNOFF PASS` for
both variants (29 and 31 checks passed), with nothing open and the record
check passing against `runs/signoff.csv`.

Release 1.0 (commit 521b6e0) had exited 0 in run 11 only by reusing run
10's build folder. A clean rebuild of it on a second machine of the same
kind ended with `SIGNOFF FAIL taupo_dtm-recovered` on `rebuilt`, because
its timing models differed from the committed ones by 1 to 2 ps, so
release 1.0 does not rebuild to a signed-off block. A clean rebuild
repeats exactly only up to detailed placement (run 12 and
`doc/physical.rst`, section 9.1), so release 1.0.1 commits only the LEF
abstract, which every rebuild repeats, and the Liberty models, netlists and
SPEF come from the build that made the GDS (`doc/integration.rst`,
section 7).

Open: nothing in the sign-off or the own checks of release 1.0.1.
Weaknesses that stay are listed below the table.

Since release 1.0.1, the main branch carries the work toward release 1.1,
which is **not released**: spare cell clusters placed after global
placement (61 clusters, 1.5% of the cell area), an ECO stage that routes
only the nets whose pins changed, each route in a session of its own, with
a full reroute as its fallback, hold at FF repaired to 14 ps whenever the
routed block is under 6 ps, and a LEF abstract obstructed over the whole
die. Run 17 built this candidate in one build folder with three
invocations of `make signoff SIGNOFF_ARGS=--record` (commits 830e6dc,
208f103 and 3ad216c; `runs/17_eco_child_sessions.rst`), the last of which
exited 0 with `SIGNOFF PASS` for both variants (29 and 30 checks passed),
all ten own checks passing and `signoff/pending` empty: setup at SS +50.7
ps base and +20.0 ps recovered, hold at FF +11.2 and +11.6 ps, power 45.4
and 44.3 mW.
`signoff run signoff/taupo_dtm.toml --release` on that build then gave
`SIGNOFF PASS` for both variants (30 and 31 checks passed), the record
check holding its figures to release 1.0.1's committed ones, 17 of 17
within bounds. The routed picture with the spare clusters marked is
`runs/routed_spares.png` (run 17).

Open for release 1.1:

- A clean, single `make signoff` of one commit with an empty build folder
  has not been run. Run 18, a clean build of 208f103, was stopped twice by
  the kernel in its detailed route, which ran out the machine's 47 GB
  beside run 17's ECO route and then beside run 17's sign-off, and has no
  result. Release 1.1 is therefore
  not tagged, and the README's table stays at release 1.0.1.
- The incremental ECO round has not routed a block clean (review finding
  E1). In run 16 it stopped on a pin without an access point and its
  in-session fallback ended with 140 violations; in run 17 its first
  attempt stopped in pin access, its second left 144 violations after two
  iterations before it was stopped by memory, and the full reroute in a
  session of its own routed clean (`doc/physical.rst`, section 10).

The figures below are from run 13 (release 1.0.1, commit 41f08cc,
`NUM_CORES=12`).
`make ci` passed through `.ci/run` under `env -i` in a fresh clone of commit
64d3fe1 in 18 min 12 s with the default split of 5 cores for the function
checks and 10 for the flow; the commit after it changes only the README and
`doc/integration.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS, func | 889 ps, WNS >= 0 | +20.1 ps recovered, +44.0 ps base, TNS 0 | run 13, sign-off |
| Setup at FF, and in shift mode | WNS >= 0 | met (shift +2,330 ps at SS) | run 13, sign-off |
| Hold at FF, func and shift | >= 0 | +4.1 ps recovered and base | run 13, sign-off |
| Clock-pin slew at TT | <= 60 ps | 39.2 ps worst | run 13, sign-off |
| Port registers against the mean arrival | within 5% of the period or 30 ps | 15.5 ps | run 13, sign-off |
| Clock net transitions, every pin | 90 ps at SS, 60 ps at TT (physical plan) | 53.7 ps, 50.3 ps | run 13, `clock_report.tcl` |
| Clock skew at the registers | 60 ps (physical plan) | 40.7 ps SS, 40.5 ps TT, 40.2 ps FF | run 13, `clock_report.tcl` |
| Routing | no DRC, LVS or router marker | DRC, LVS and routing pass | run 13, sign-off |
| Static IR drop | <= 2% per rail | 1.64% (11.5 mV), fed at the M8 crossings | run 13, sign-off |
| Power, workload at 889 ps | reported | 44.2 mW recovered, 45.3 mW base, at TT | run 13, sign-off |
| Leakage at TT, standard cells | reported | 0.1995 mW base, 0.0324 mW recovered (83.8% less) | run 13, `leakage.tcl` |
| Leakage at TT, SRAMs | reported | 0.6445 mW (typical view, estimate) | run 13, `leakage.tcl` |
| Vt mix, recovered | SLVT <= 28%, RVT >= 30% | SLVT 1.3%, RVT 83.1% | run 13, `vt_mix.tcl` |
| Scan | 8 chains, shift through each | all 8 shift (1,053 or 1,054 flops) | run 13, `make scan-shift` |
| Throughput | 2 pixels per cycle | 2.0 | bench `test=workload` |
| Latency | <= 24 cycles | 17 cycles | bench `test=workload` |
| Table rebuild | <= 20,000 cycles | 9,232 (13,993 worst-case builder count) | bench `test=workload` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches | sign-off coverage, in CI |
| Outline | about 1.6:1, 56% starting utilization, die <= 24,923 um2 | 198.936 x 125.280 um die (24,922.7 um2), 194.616 x 120.960 um core | run 13, floorplan |
| Size | about 83,000 synthesized cells, at most 100,000 | 82,980 synthesized, 88,326 placed and routed without fill | run 13, sign-off |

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
(`$PYTHON_EXE`), Icarus Verilog, Verilator, GNU Make and Python 3, and
ImageMagick for `make picture`.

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
