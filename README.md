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

The routed block above is the recovered block of run 20 (run 21 gave the
same figures and was not drawn again):
lane 0 and its two curve SRAMs in the north half, lane 1 in the south
half, the metadata SRAM in the north-west, pixels entering on the west
edge and leaving on the east. `runs/routed_spares.png` is the same block
with its 61 spare cell clusters marked.

## Status

**The block is not signed off.** Its size is over the sign-off bar, and
that miss stands in `signoff/pending`. Every other check and every own
check passes.

The latest build is run 21 (`runs/21_signoff_repeat.rst`). `make
signoff SIGNOFF_ARGS=--record` ran once in a fresh clone of commit
b1a572f, with `build/` linked to a new, empty folder and the default
settings (`NUM_CORES=12`, 2 h 4 min). Its flow inputs are those of run 20
(`runs/20_signoff_constraints.rst`, commit 151eb26), and it gave run 20's
sign-off figures and report excerpts exactly, with the present testbench in
the bench, mutation and gate-level checks. The commits after b1a572f change only the
run records and documents. It ended with exit 0:

- `SIGNOFF OPEN taupo_dtm-base`: 28 checks passed, `size` open.
- `SIGNOFF OPEN taupo_dtm-recovered`: 29 checks passed, `size` open, the
  committed LEF abstract held to the one just built among the passes.
- All ten own checks passed, with their planted faults refused.

The open item is the block's size. The sign-off check counts 77,617
cells, buffers and ties aside (82,980 synthesized), against at most
75,000, which is 1.5 times the 50,000 cells that the statement of work
estimates. Meeting it would need about 2,600 fewer cells, from a smaller
pixel pipe or another synthesis of the same RTL, and neither was built
(specification, section 13.1). `signoff run --release` was not run, since
an open item fails it.

Against release 1.1, run 20 is timed with stricter constraints. The SRAMs'
setup and hold checks carry a 10% derate beside the 10% on their delay
arcs, so the metadata SRAM's hold requirement is 55 ps where it was 50,
and `scan_en` is no longer held by case analysis in `shift`, so sign-off
times its paths into the 8,548 scan enables and the 14 clock gates' test
enables at the tester budget (worst setup +1,253 ps at SS). The testbench's
input ready check now holds `s_axis_tready` to the causes of the interface
description, and `make ready-hold-fault` shows it refusing a hold-off one
cycle too long. The testbench also times each built packet's hold-off of
`s_axis_tready` to the builder's cycle count where no pixel beat is in
flight, and `make build-hold-fault` shows it refusing an ellipse solver that
ends each multiply pass one digit late, a fault that changes no output beat
(`doc/verification.rst`, section 1). The RTL, outline, pins, clock tree method, spare cells,
ECO stage and recovery are those of release 1.1.

Releases: release 1.1 is commit 63b88e1 (tag `release-1.1`, run 19),
release 1.0.1 is commit 41f08cc (tag `release-1.0.1`, run 13), and
release 1.0 is commit 521b6e0 (tag `release-1.0`, run 11). Each ended in
`SIGNOFF PASS`, but under a cells limit of 100,000, with the SRAM derate
on delay arcs only and with `scan_en` held in both modes, so none of them
meets the present limits and constraints. Release 1.0 also does not
rebuild to a signed-off block on a clean machine: its committed timing
models differed from a clean rebuild's by 1 to 2 ps
(`doc/design_review.rst`, finding V1). In a copy of the repository that
carries no tags, `git tag release-1.1 63b88e1` and the like restore them.

`make ci` passed through `.ci/run` under `env -i` (with `PATH`,
`PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE` passed) in a fresh clone of commit
9db3b14, with the default split of 5 cores for the function checks and 10
for the flow, in 16 min 47 s on the build machine of run 21, with `make
ready-hold-fault` and `make build-hold-fault`. The commits after 9db3b14
change only the documents, the run records and this README.

The figures below are from run 20 (commits 151eb26 and 0a3d205,
`NUM_CORES=12`); run 21 (commit b1a572f) gave the same sign-off figures
and report excerpts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS, func | 889 ps, WNS >= 0 | +20.0 ps recovered, +27.8 ps base, TNS 0 | run 20, sign-off |
| Setup at FF, and in shift mode | WNS >= 0 | met (+236 ps at FF; shift +1,253 ps at SS, worst path from `scan_en`) | run 20, sign-off |
| Hold at FF, func and shift | >= 0, and 6 ps left for chip-level timing | +9.19 ps base, +9.14 ps recovered | run 20, sign-off |
| Hold from `scan_en`, shift, FF | >= 0 | +28.5 ps | run 20, OpenSTA on sign-off's parasitics |
| Clock-pin slew at TT | <= 60 ps at the registers' clock pins | 39.1 ps worst | run 20, sign-off |
| Port registers against the mean arrival | within 5% of the period or 30 ps | 29.2 ps | run 20, sign-off |
| Clock net transitions, every pin | 90 ps at SS, 60 ps at TT (physical plan) | 58.5 ps, 55.1 ps | run 20, `clock_report.tcl` |
| Clock skew at the registers | 60 ps (physical plan) | 55.8 ps SS, 47.0 ps TT, 44.9 ps FF | run 20, `clock_report.tcl` |
| Routing | no DRC, LVS or router marker | DRC, LVS and routing pass | run 20, sign-off |
| Static IR drop | <= 2% per rail | 1.64% (11.5 mV), fed at the M8 crossings | run 20, sign-off |
| Power, workload at 889 ps | reported | 44.3 mW recovered, 45.4 mW base, at TT | run 20, sign-off |
| Leakage at TT, standard cells | reported | 0.2026 mW base, 0.0332 mW recovered (83.6% less) | run 20, `leakage.tcl` |
| Leakage at TT, SRAMs | reported | 0.6445 mW (typical view, estimate) | run 20, `leakage.tcl` |
| Vt mix, recovered | SLVT <= 28%, RVT >= 30% | SLVT 1.3%, RVT 83.0% | run 20, `vt_mix.tcl` |
| Spare cells | about 1.5% of the cell area, in the chains | 61 clusters, 1,403 cells, 164.5 um2 (1.5%), 122 spare flops in the chains | run 20, `check_floorplan.py` |
| Scan | 8 chains, shift through each | all 8 shift (1,068 or 1,069 flops) | run 20, `make scan-shift` |
| Throughput | 2 pixels per cycle | 2.0 | bench `test=workload` |
| Latency | <= 24 cycles | 17 cycles | bench `test=workload` |
| Table rebuild | <= 20,000 cycles | 9,232 (13,993 worst-case builder count) | bench `test=workload` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches | sign-off coverage, in CI |
| Outline | about 1.6:1, 56% starting utilization, die <= 24,923 um2 | 198.936 x 125.280 um die (24,922.7 um2), 194.616 x 120.960 um core | run 20, floorplan |
| Size | about 50,000 cells, at most 75,000 counted at sign-off (buffers and ties aside) | **miss**: 77,617 counted, 82,980 synthesized, 89,446 placed and routed without fill | run 20, sign-off |

Known weaknesses: the size miss above. The incremental ECO round keeps
untouched wires but saves little against a full reroute (771 s in run 20
against 1,286 s for the block's detailed route, 3,030 s in run 19 with one
attempt lost to a pin without an access point whose cause was not
established), and the full reroute stays as its fallback. The gate-level
simulations have no delays. The SRAMs' leakage and every SRAM arc and
check at SS and FF rest on their typical-only view. The clock tree is
balanced on placement estimates, and between the estimate and the routed
block single branches move by up to about 25 ps against each other (run
09's databases); the routed skew at SS is 55.8 ps in run 20 against the
plan's 60 ps, and the port registers lie 29.2 ps from the mean arrival
against a bar of 30 ps. The testbench times a build's hold-off of
`s_axis_tready` only where no pixel beat is in flight at the packet's last
beat (124 of the 172 builds of the bench runs), since with beats in flight
the builder's wait for the pipe is not given at the ports; there every low
`s_axis_tready` up to the next accepted pixel beat is excused
(`doc/verification.rst`, section 1).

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
| `make ci` | the test command: `signoff run signoff/taupo_dtm.toml --only lock,design,bench,coverage,mutants`, `make ready-hold-fault` and `make build-hold-fault` beside the flow through global placement, spare cells and scan stitching, then the floorplan check and `signoff run --early` on the stitched database |
| `make signoff` | the whole flow to both GDS files, `signoff run signoff/taupo_dtm.toml` in full for `taupo_dtm-base` and `taupo_dtm-recovered` (`-D variant=...`), the project's own checks on the recovered block and the hand-off views |
| `make synth` | ORFS synthesis into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, global placement, spare cells, scan stitching, repair, detailed placement and reports |
| `make cts grt route eco final recover` | clock tree, global route, detailed route, ECO, fill (the base block) and the leakage recovery swap (the recovered block), each saving a database |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF and SDC of the recovered block, into `build/flow/views/`; the LEF abstract is also committed under `views/` |
| `make own-checks` | floorplan, Vt mix, leakage, clock skew, IR feed points, scan shift and reset simulations, each with its planted fault where it has one |
| `make ready-hold-fault` | the bench's packets case on a copy of the sources whose pending clear is one register late, which passes only if the input ready check refuses it (about 15 s, in `make ci`) |
| `make build-hold-fault` | the bench's directed case on a copy of the sources whose ellipse solver ends each multiply pass one digit late, which passes only if the build hold-off check refuses it (about 15 s, in `make ci`) |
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
