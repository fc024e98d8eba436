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

The routed block above is from run 06: lane 0 and its two curve SRAMs in
the north half, lane 1 in the south half, the metadata SRAM in the
north-west, pixels entering on the west edge and leaving on the east.

## Status

The design is **not signed off**. `make signoff` has run on the routed
block to the verdict **SIGNOFF OPEN**: every check of the sign-off command
passes or is listed in `signoff/pending`, and every own check passes. The
open items are hold at FF (-1.0 ps on 3 scan hops), the clock-pin slew of the
26 free-running registers at TT (116 ps against 60 ps), the RTL check's six
registers behind two bits that synthesis removes, and the cell count against
the plan. The ECO stage passes the routed block through by default, because an ECO
costs a full second detailed route on this router version (run 05). Its
repair branch (`ECO_REPAIR=1`) now routes the block again from a fresh global
route. The same steps, run as a separate script in a scratch build, fixed the hold misses
with 36 buffers and routed clean in 55 minutes (run 05), but the stage itself
and a sign-off of its result have not run yet.

The figures below are from the RTL of the freeze (afecf6b), built stage by
stage in one build folder with `NUM_CORES=8` by the flow scripts of commit
ed8e676 (each stage's inputs unchanged since it ran, except the ECO
stage's repair branch, which this build did not use and which changed in
1db13db), and from the run of
`make signoff` on that build with the sign-off configuration of commit
53dfc5a (run 06). A `make signoff` from a clean
checkout was started at commit 166cd5b. It reproduced synthesis and placement
bit for bit and the clock tree and global route figure for figure, and was
stopped in detailed routing, when a second router on the same machine
exhausted its 48 GB. No clean-checkout run has reached its verdict yet.
`make ci` passed in a fresh clone of commit 94ff6a3 with an empty home
folder. On the last commit its function part was repeated in a fresh clone
and passed, and the inputs of its placement flow are unchanged since
94ff6a3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS, func | 889 ps, WNS >= 0 | +20.3 ps WNS, TNS 0 | run 06, sign-off |
| Setup at FF, and in shift mode | WNS >= 0 | met | run 06, sign-off |
| Hold at FF, func and shift | >= 0 | -1.0 ps on 3 endpoints | run 06, sign-off (pending) |
| Clock skew at the registers | 60 ps (physical plan) | 48.0 ps SS, 42.0 ps FF | run 06, `clock_report.tcl` |
| Clock-pin slew at TT | <= 60 ps | 116.3 ps on 21 pins | run 06, sign-off (pending) |
| Routing | no DRC, LVS or router marker | DRC, LVS and routing pass | run 06, sign-off |
| Static IR drop | <= 2% per rail | 1.63% (11.4 mV) on the worse rail, fed at the M8 crossings | run 06, sign-off |
| Power, workload at 889 ps | reported | 44.7 mW | run 06, sign-off |
| Leakage at TT, before and after recovery | reported | 0.844 mW, then 0.763 mW (9.5% less) | run 06, `leakage.tcl` |
| Vt mix, final | SLVT <= 28%, RVT >= 30% | SLVT 12.9%, RVT 83.4% | run 06, `vt_mix.tcl` |
| Scan | 8 chains, shift through each | 1,053 or 1,054 flops, all 8 shift | run 06, `make scan-shift` |
| Throughput | 2 pixels per cycle | 2.0 | bench `test=workload` |
| Latency | <= 24 cycles | 17 cycles | bench `test=workload` |
| Table rebuild | <= 20,000 cycles | 9,232 (13,993 worst-case builder count) | bench `test=workload` |
| Coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off coverage, in CI |
| Outline | about 1.6:1, 56% starting utilization | 198.936 x 125.280 um die, 194.616 x 120.960 um core, 56.0% | run 03, floorplan |
| Size | about 50,000 cells | 82,981 synthesized, 87,318 placed and routed without fill | runs 01 and 06 (pending) |

Known weaknesses: `m_axis_tuser` and `m_axis_tlast` are unknown after reset
until the first beat leaves, because the lanes' `sof` and `last` pipes have
no reset; `make reset-x` checks them only while `m_axis_tvalid` is high. The
cell count is about 65% over the plan. The gate-level simulations have no
delays. The clock-pin slew and hold misses need new cells, which the ECO
stage cannot place without a second full detailed route.

## RTL freeze

The RTL is frozen at commit afecf6b. Synthesis gives 82,981 standard cells
and five SRAMs, 10,602.4 um2 of cells and 1,861.4 um2 of SRAMs. At 56%
starting utilization and an aspect ratio of about 1.6, the die is
198.936 x 125.280 um and the core 194.616 x 120.960 um. These figures are
a fixed target from the freeze on, and a later RTL change needs a reason from
a report, a review finding or a failing test.

One change followed the freeze, in commit 25f2e55: the ellipse solver's
divider step count (25 or 24) keeps only its lowest bit in a register,
because synthesis removed the two constant bits above it and the sign-off
RTL check of run 06 found six registers unproved behind them.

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
