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

The routed block above is the recovered block of release 1.1 (run 19):
lane 0 and its two curve SRAMs in the north half, lane 1 in the south
half, the metadata SRAM in the north-west, pixels entering on the west
edge and leaving on the east. `runs/routed_spares.png` is the same block
with its 61 spare cell clusters marked.

## Status

**Release 1.1 is commit 63b88e1** (tag `release-1.1`). `make signoff
SIGNOFF_ARGS=--record` ran once in a fresh clone of that commit, with
`build/` linked to a new, empty folder and the default settings
(`NUM_CORES=12`, run 19, about 3 h 43 min), and ended with exit 0:
`SIGNOFF PASS taupo_dtm-base` (29 checks passed, the `frozen` table
against the routed block before the ECO among them),
`SIGNOFF PASS taupo_dtm-recovered` (30 passed, the committed LEF abstract
held to the one just built among them), all ten own checks passed with
their planted faults refused, and `signoff/pending` is empty.
`signoff run signoff/taupo_dtm.toml --release` then gave `SIGNOFF PASS` for
both variants (30 and 31 checks passed), with nothing open and the record
check holding run 19's figures to release 1.0.1's committed ones, 17 of 17
within bounds (`runs/19_release_1_1.rst`).

Against release 1.0.1, release 1.1 adds 61 spare cell clusters (1,403
cells, 164.5 um2, 1.5% of the cell area) placed after global placement
and stitched into the scan chains, an ECO stage that repairs the routed
block and reroutes only the nets whose pins changed, each detailed route in
a session of its own, hold at FF repaired to 14 ps whenever the routed
block is under 6 ps, and a LEF abstract obstructed over the whole die. In
run 19 the ECO added 298 hold buffers to a routed block at +1.0 ps hold;
the first incremental attempt stopped on a pin without an access point
(DRT-1231), the stage removed the wires of that register's five nets, and
the second attempt routed clean, so no full reroute ran and hold ended at
+12.05 ps against the 14.01 ps of the repair (`doc/physical.rst`,
section 10). The RTL, outline, pins, clock tree method and recovery are
those of release 1.0.

Earlier releases: release 1.0.1 is commit 41f08cc (tag `release-1.0.1`,
run 13), and release 1.0 is commit 521b6e0 (tag `release-1.0`, run 11),
which does not rebuild to a signed-off block on a clean machine: its
committed timing models differed from a clean rebuild's by 1 to 2 ps
(`doc/design_review.rst`, finding V1). The tags `release-1.0`,
`release-1.0.1` and `release-1.1` name these three commits; in a copy of
the repository that carries no tags, `git tag release-1.1 63b88e1` and the
like restore them.

Open: nothing in the sign-off or the own checks of release 1.1.
Weaknesses that stay are listed below the table.

The figures below are from run 19 (release 1.1, commit 63b88e1,
`NUM_CORES=12`). `make ci` passed through `.ci/run` under `env -i` (with
`PATH`, `PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE` passed) in a fresh clone
of commit 85e5be4, which records release 1.1, with the default split of 5
cores for the function checks and 10 for the flow. It took 41 min 19 s on
the build machine of run 19, 31 minutes of it in global placement, which
took 22 minutes there in run 19 at 12 threads; the same command took
18 min 12 s on commit 64d3fe1 on the machine of run 17. The commit after
85e5be4 changes only the README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS, func | 889 ps, WNS >= 0 | +20.0 ps recovered, +52.5 ps base, TNS 0 | run 19, sign-off |
| Setup at FF, and in shift mode | WNS >= 0 | met (+226 ps at FF; shift +2,324 ps at SS) | run 19, sign-off |
| Hold at FF, func and shift | >= 0, and 6 ps left for chip-level timing | +12.05 ps base, +12.00 ps recovered | run 19, sign-off |
| Clock-pin slew at TT | <= 60 ps | 46.7 ps worst | run 19, sign-off |
| Port registers against the mean arrival | within 5% of the period or 30 ps | 20.1 ps | run 19, sign-off |
| Clock net transitions, every pin | 90 ps at SS, 60 ps at TT (physical plan) | 55.6 ps, 46.7 ps | run 19, `clock_report.tcl` |
| Clock skew at the registers | 60 ps (physical plan) | 50.2 ps SS, 44.2 ps TT, 40.7 ps FF | run 19, `clock_report.tcl` |
| Routing | no DRC, LVS or router marker | DRC, LVS and routing pass | run 19, sign-off |
| Static IR drop | <= 2% per rail | 1.64% (11.5 mV), fed at the M8 crossings | run 19, sign-off |
| Power, workload at 889 ps | reported | 44.3 mW recovered, 45.4 mW base, at TT | run 19, sign-off |
| Leakage at TT, standard cells | reported | 0.2025 mW base, 0.0321 mW recovered (84.2% less) | run 19, `leakage.tcl` |
| Leakage at TT, SRAMs | reported | 0.6445 mW (typical view, estimate) | run 19, `leakage.tcl` |
| Vt mix, recovered | SLVT <= 28%, RVT >= 30% | SLVT 1.2%, RVT 83.5% | run 19, `vt_mix.tcl` |
| Spare cells | about 1.5% of the cell area, in the chains | 61 clusters, 1,403 cells, 164.5 um2 (1.5%), 122 spare flops in the chains | run 19, `check_floorplan.py` |
| Scan | 8 chains, shift through each | all 8 shift (1,068 or 1,069 flops) | run 19, `make scan-shift` |
| Throughput | 2 pixels per cycle | 2.0 | bench `test=workload` |
| Latency | <= 24 cycles | 17 cycles | bench `test=workload` |
| Table rebuild | <= 20,000 cycles | 9,232 (13,993 worst-case builder count) | bench `test=workload` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches | sign-off coverage, in CI |
| Outline | about 1.6:1, 56% starting utilization, die <= 24,923 um2 | 198.936 x 125.280 um die (24,922.7 um2), 194.616 x 120.960 um core | run 19, floorplan |
| Size | about 83,000 synthesized cells, at most 100,000 | 82,980 synthesized, 89,788 placed and routed without fill | run 19, sign-off |

Known weaknesses: the incremental ECO round keeps untouched wires but is
no quicker than a full reroute (3,030 s in run 19, with one attempt lost
to a pin without an access point whose cause was not established), and
the full reroute stays as its fallback. The gate-level simulations have
no delays. The SRAMs' leakage and every SRAM arc at SS and FF rest on
their typical-only view. The clock tree is balanced on placement
estimates, and between the estimate and the routed block single branches
move by up to about 25 ps against each other (run 09's databases); the
routed skew at SS is 50.2 ps in run 19 against 40.7 ps in run 13.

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
| `make ci` | the test command: `signoff run signoff/taupo_dtm.toml --only lock,design,bench,coverage,mutants` and `make ready-hold-fault` beside the flow through global placement, spare cells and scan stitching, then the floorplan check and `signoff run --early` on the stitched database |
| `make signoff` | the whole flow to both GDS files, `signoff run signoff/taupo_dtm.toml` in full for `taupo_dtm-base` and `taupo_dtm-recovered` (`-D variant=...`), the project's own checks on the recovered block and the hand-off views |
| `make synth` | ORFS synthesis into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, global placement, spare cells, scan stitching, repair, detailed placement and reports |
| `make cts grt route eco final recover` | clock tree, global route, detailed route, ECO, fill (the base block) and the leakage recovery swap (the recovered block), each saving a database |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF and SDC of the recovered block, into `build/flow/views/`; the LEF abstract is also committed under `views/` |
| `make own-checks` | floorplan, Vt mix, leakage, clock skew, IR feed points, scan shift and reset simulations, each with its planted fault where it has one |
| `make ready-hold-fault` | the bench's packets case on a copy of the sources whose pending clear is one register late, which passes only if the input ready check refuses it (about 15 s, in `make ci`) |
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
